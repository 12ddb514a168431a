# Melaka-ACQ

Melaka-ACQ is the GLONASS L1 FDMA acquisition engine of a multi-constellation timing receiver, in
IHP SG13G2 at 117 MHz. An ADC macro delivers 4-bit complex samples at 9 Msps. The top level sets
the ADC gain, splits the band into the 14 frequency slots with a polyphase channelizer, stores up to
3 ms of 2-bit samples per slot in seven SRAMs, and four copies of the hardened partition
`corr_tile` search every slot and Doppler bin over all 1,022 half-chip code phases. The best peak
of each slot leaves on a 64-bit valid/ready link.

![routed top level](runs/melaka_acq_route.png)

**Status: not signed off.** Both levels are routed to GDS at 117 MHz. The partition's whole
`signoff run` passes (`SIGNOFF PASS corr_tile`). The top is routed and repaired once against
sign-off's extraction. Its whole `signoff run` in `make signoff` was still in DRC when this page
was written; its other checks failed on hold, setup, slew and capacitance after the repair
round's reroute, one clock pin's port skew and slew, Min_Area and an LVS ordering error, all
listed in `signoff/pending`. The drop-share check waits for that run and has not run. The second repair round (`make melaka_acq-eco2`) exists and is still to be
signed off. RTL freeze is declared below. Open items are in `signoff/pending` and at the end of
this page.

## RTL freeze

The RTL is frozen at commit 80da329, the last commit that changed `rtl/`. From here on, an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.
The partition's port budgets in the sign-off configuration are frozen with it: inputs and outputs
3.4 ns in `func` and 16 ns in `shift`, driven by `sg13g2_buf_4` into 15 fF. The measured outlines
(`scripts/check_floorplan.tcl` on the final databases) are:

| level | die (um) | core (um) |
|---|---|---|
| `corr_tile` | 1129.92 x 914.76 | 1120.32 x 907.20 |
| `melaka_acq` | 3349.44 x 2211.30 | 3349.44 x 2211.30 |

## Targets and results

Figures name the run that made them (records in `runs/`). "Sign-off" means the `make signoff` run
of the top's first repair round (flow variant `eco`) and of the partition (flow variant `base`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 117 MHz (8.547 ns), slow corner, 5% OCV | setup +1.087 ns slow, hold +0.070 ns fast | runs/corr_tile_route.rst |
| core clock, top | 117 MHz | setup -0.442 ns (19 endpoints, func, slow); hold -0.211 ns fast, -0.245 ns slow | runs/melaka_acq_route.rst |
| ADC sample bus | 65% budget (5.55 ns), 2.2 ns to the capture register | flat timing: setup +1.426 ns slow, hold +0.052 ns fast | runs/flat_timing.rst |
| ADC gain code | 65% budget | flat timing: setup +1.925 ns slow, hold +0.078 ns fast | runs/flat_timing.rst |
| partition size | about 16,000 cells | 16,642 logic cells at `NUM_CORR` 40 | runs/trial_synthesis.rst |
| top size | about 15,000 cells of its own | 21,756 logic cells | runs/trial_synthesis.rst |
| job time, 3 ms | ceil(1022/`NUM_CORR`) x 3,375 | 87,750 cycles (top bench, workload run) | signoff bench |
| full sweep | 5.5 M cycles at 48 correlators | 6.49 M cycles (55.5 ms) at 40, computed | |
| utilization | 52% top, 54% partition | 56.0% top, 57.4% partition, both routed (`scripts/check_floorplan.tcl`) | runs/melaka_acq_route.rst |
| channels between partitions | at most 30 um | 30.00 um, empty | runs/melaka_acq_route.rst |
| centre column routing | no overflow | 0 overflow at global route | runs/melaka_acq_route.rst |
| static IR drop | 3% per rail (1% partition, 2% top), 2% on AVDD | partition 0.05%; top within its limit in sign-off's `ir` check (0.36% in the trial run before repair); AVDD 0.0296 mV (0.0025%) on the routed top | runs/melaka_acq_route.rst |
| hold at the fast corner | met | partition +0.070 ns; top -0.211 ns | runs/melaka_acq_route.rst |

## Using it

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | does |
|---|---|
| `make ci` | the landing checks (the test command): function checks with coverage and mutants at both levels, the partition and top flows through global placement with their checks, early sign-off, the project's own tests |
| `make sim-tile`, `make sim-top` | the benches in Verilator |
| `make sim-tile-param` | the partition at `NUM_CORR` 32, 44, 48, 60 and 64 against the model |
| `make corr_tile-final`, `make corr_tile-abstract` | the routed partition, its GDS and timing views |
| `make melaka_acq-final`, `make melaka_acq-eco`, `make melaka_acq-eco2` | the routed top and its two repair rounds against sign-off's extraction (`flow/melaka_acq/eco.tcl`) |
| `make routed-pictures` | the pictures of both routed levels in `runs/` |
| `make check-xprop-LEVEL`, `make check-scan-LEVEL` | the four-state reset check and the scan shift check |
| `make signoff` | every level to GDS, `signoff run --record` at each (the partition first), with the project's own checks on the final databases beside them: scan shift, four-state, floorplan figures, flat timing, AVDD static IR, then the drop shares (`scripts/signoff.sh`) |
| `make avdd-ir`, `make drop-shares`, `make flat-timing` | the project's own checks one at a time; each has a `-faults` target that shows it failing on bad inputs |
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

- The top is not signed off. Its first repair round rerouted every signal net, and sign-off of
  that result still finds setup (-0.442 ns), hold (-0.211 ns fast, -0.245 ns slow), slew and
  capacitance misses, a port-skew miss of 27 ps and one clock pin at 165 ps of slew
  (runs/melaka_acq_route.rst, `signoff/pending`). The second round (`make melaka_acq-eco2`)
  repairs against the rerouted wiring and has not been signed off yet.
- Rows that hold fixed cells (capture registers, lockup latches) are not cut around the macros in
  the floorplan, so their supply rails crossed three macros. The repair round trims those rails
  and moves the cells beside the macros; the floorplan itself is not fixed.
- The repair round gives each clock sink that the tree builder left more than 300 um from its
  driver a buffer of its own. One of them, on the reset synchronizer's second stage, makes that
  port register 0.53 ns later than the mean and causes the worst hold path.
- The flow estimates and extracts with 2 ohm vias and nominal capacitance, so it reads timing and
  electrical figures better than sign-off does; only the repair rounds use sign-off's extraction.
- The top's scan shift check took 1,344 s on the routed top under load (limit 2,400 s in
  `make signoff`), so it is not in `make ci`. It passed on the first round's database.
- Four mutants survive the top's mutation check. A read over a capture write to one sample buffer
  cannot happen, since jobs start only after the capture ends (by reasoning on the scheduler's
  states; a scratch probe counted no such cycle in the six top runs). `ms_index` without reset is
  cleared by `arm` before it is read (a formal proof in a scratch run, not committed). The two carrier NCO mutants are caught by the partition's stall run but
  cannot be told apart at the top, whose read server always answers within 8 cycles.
- The locked job-time goal is the one for 48 correlators (see `signoff/pending`).
- The ADC views carry the sheet's single timing figure at every corner, so the macro is derated
  10% as a typical-only view, and its minimum clock-to-out is 0 ns until the analog team gives a
  figure. The sheet names no analog input pins, so the views carry none. The ADC has no layout
  here and is an empty cell in the top's GDS.
