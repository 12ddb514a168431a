# Melaka-ACQ

Melaka-ACQ is the GLONASS L1 FDMA acquisition engine of a multi-constellation timing receiver, in
IHP SG13G2 at 117 MHz. An ADC macro delivers 4-bit complex samples at 9 Msps. The top level sets
the ADC gain, splits the band into the 14 frequency slots with a polyphase channelizer, stores up to
3 ms of 2-bit samples per slot in seven SRAMs, and four copies of the hardened partition
`corr_tile` search every slot and Doppler bin over all 1,022 half-chip code phases. The best peak
of each slot leaves on a 64-bit valid/ready link.

![placed partition corr_tile](runs/corr_tile_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full size on their
floorplans. No level has been routed or run through a whole `signoff run` yet. Open items are
listed in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 117 MHz (8.547 ns), slow corner, OCV 5% | placed setup WNS +0.029 ns (`corr_tile`) | runs/corr_tile_place.rst |
| APB clock | 50 MHz, asynchronous | constrained; not yet timed after placement | |
| partition size | about 16,000 cells | 16,642 logic cells at `NUM_CORR` 40 | runs/trial_synthesis.rst |
| top size | about 15,000 cells of its own | 21,756 logic cells | runs/trial_synthesis.rst |
| job time, 3 ms | ceil(1022/`NUM_CORR`) x 3,375 | 87,750 cycles (bench) | signoff bench |
| full sweep | about 5.5 M cycles at 48 correlators | 6.49 M cycles (55.5 ms) at 40, computed | |
| utilization | 52% top, 54% partition | see runs/ | |
| static IR drop | 3% per digital rail, 2% on AVDD | not run | |

## Using it

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | does |
|---|---|
| `make ci` | the landing checks (the test command): function checks with coverage and mutants at both levels, the partition and top flows through global placement with their checks, early sign-off, the project's own tests |
| `make sim-tile`, `make sim-top` | the benches in Verilator |
| `make sim-tile-param` | the partition at `NUM_CORR` 32, 44, 48, 60 and 64 against the model |
| `make corr_tile-place`, `make melaka_acq-place` | synthesis to detailed placement of one level |
| `python3 model/test_model.py` | the reference model's self-tests |

Build results go to `build/`, which is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `tile/` the partition, `top/` the top level, `lib/` wrappers, `adc/` the ADC stub |
| `views/` | the ADC macro's LEF and Liberty, and their generator |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the flow library and each level's setup, floorplan, power grid, placement, clock and ECO scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `model/` | the bit-exact reference model and the scene generator |
| `tb/`, `tests/` | benches and their generated cases |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |

## Open items

- No level is routed; clock trees, routing, GDS, power, IR drop and the whole `signoff run` are
  still to come.
- The locked job-time goal is the one for 48 correlators (see `signoff/pending`).
