# Melaka-ACQ

Melaka-ACQ is the GLONASS L1 FDMA acquisition engine of a multi-constellation timing receiver, in
IHP SG13G2 at 117 MHz. An ADC macro delivers 4-bit complex samples at 9 Msps. The top level sets
the ADC gain, splits the band into the 14 frequency slots with a polyphase channelizer, stores up to
3 ms of 2-bit samples per slot in seven SRAMs, and four copies of the hardened partition
`corr_tile` search every slot and Doppler bin over all 1,022 half-chip code phases. The best peak
of each slot leaves on a 64-bit valid/ready link.

![routed partition](runs/corr_tile_route.png)

**Status: not signed off.** Both levels are routed to GDS at 117 MHz. The partition's whole
`signoff run` passes (`SIGNOFF PASS corr_tile`). The top is routed, repaired once against
sign-off's extraction and signed off with misses: hold, setup, slew and capacitance after the
repair round rerouted it, one clock pin's port skew and slew, and the goal rows listed in
`signoff/pending`. The second repair round (`make melaka_acq-eco2`) exists and is still to be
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
| static IR drop | 3% per rail (1% partition, 2% top), 2% on AVDD | partition 0.05%, top TOP_IR; AVDD 0.0296 mV (0.0025%) on the routed top | runs/melaka_acq_route.rst |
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

- The top is not routed. Its global route has no overflow, but the stage stopped when hold
  repair could not legalize 16 of its buffers in the full sample-buffer pin channels (DPL-0036);
  setup stood at -0.395 ns in the flow (runs/melaka_acq_cts.rst). After the tree the top missed
  setup by about 1.2 ns at the slow corner with the functional SDC, on three ADC sample bits that
  took hold delay cells. `make signoff` has therefore not been run to its end.
- The top's clock tree spreads 2.4 ns at the slow corner with placement parasitics; 465 registers
  between the sample buffers sit in its late tail.
- The scan shift check of the top (`make check-scan-melaka_acq`) takes about 15 minutes, so it runs
  in `make signoff` and not in `make ci`. It passed on the stitched placement netlist.
- Flat timing, the AVDD static IR and the drop-share checks have run on the routed partition and
  the unrouted top only (runs/flat_timing.rst); their figures on the routed top are still to come.
  The drop-share check has no top figure yet and fails.
- The partition's timing views were written from SPEF with 2 ohm vias (the flow's RC setup)
  where sign-off uses the technology LEF's 20 ohm, so they are slightly optimistic; they are to
  be written again.
- The locked job-time goal is the one for 48 correlators (see `signoff/pending`).
- The ADC views carry the sheet's single timing figure at every corner, so the macro is derated
  10% as a typical-only view, and its minimum clock-to-out is 0 ns until the analog team gives a
  figure. The sheet names no analog input pins, so the views carry none.
- RTL freeze is not declared yet: the top's sign-off may still call for RTL changes.
