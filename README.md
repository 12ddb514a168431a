# Melaka-ACQ

Melaka-ACQ is the GLONASS L1 FDMA acquisition engine of a multi-constellation timing receiver, in
IHP SG13G2 at 117 MHz. An ADC macro delivers 4-bit complex samples at 9 Msps. The top level sets
the ADC gain, splits the band into the 14 frequency slots with a polyphase channelizer, stores up to
3 ms of 2-bit samples per slot in seven SRAMs, and four copies of the hardened partition
`corr_tile` search every slot and Doppler bin over all 1,022 half-chip code phases. The best peak
of each slot leaves on a 64-bit valid/ready link.

![routed top level](runs/melaka_acq_route.png)

**Status: not signed off.** Both levels are routed to GDS at 117 MHz, and `make signoff` runs
both levels' whole `signoff run` with the project's own checks. The partition passes
(`SIGNOFF PASS corr_tile`). The top, after three repair rounds (`make melaka_acq-eco3`), printed
`SIGNOFF OPEN melaka_acq (not signed off): 27 passed; open: slack, electrical, goals`: DRC, LVS,
clocks and every other check pass; setup misses by 0.125 ns on four endpoints of one sample
buffer's bit-mask path, hold by 2 ps on one endpoint at the fast corner, the slew or capacitance
limit on 10 pins, and the job-time goal stands against a locked bound for another correlator
count. Every miss is a row in `signoff/pending` and is listed under open items below. Flat timing
fails on the same two paths. RTL freeze is declared below.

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
of the top's third repair round (flow variant `eco3`) and of the partition (flow variant `base`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 117 MHz (8.547 ns), slow corner, 5% OCV | setup +1.087 ns slow, hold +0.070 ns fast | runs/corr_tile_route.rst |
| core clock, top | 117 MHz | setup -0.125 ns (4 endpoints, func, slow); hold -0.002 ns fast (1 endpoint), met at slow and typical | runs/melaka_acq_route.rst |
| ADC sample bus | 65% budget (5.55 ns), 2.2 ns to the capture register | flat timing: setup +1.161 ns slow, hold +0.152 ns fast | runs/flat_timing.rst |
| ADC gain code | 65% budget | flat timing: setup +1.272 ns slow, hold +0.306 ns fast | runs/flat_timing.rst |
| partition size | about 16,000 cells | 16,642 logic cells at `NUM_CORR` 40 | runs/trial_synthesis.rst |
| top size | about 15,000 cells of its own | 21,756 logic cells | runs/trial_synthesis.rst |
| job time, 3 ms | ceil(1022/`NUM_CORR`) x 3,375 | 87,750 cycles (top bench, workload run) | signoff bench |
| full sweep | 5.5 M cycles at 48 correlators | 6.49 M cycles (55.5 ms) at 40, computed | |
| utilization | 52% top, 54% partition | 56.9% top, 57.4% partition, both routed (`scripts/check_floorplan.tcl`) | runs/melaka_acq_route.rst |
| channels between partitions | at most 30 um | 30.00 um, empty | runs/melaka_acq_route.rst |
| centre column routing | no overflow | 0 overflow at global route | runs/melaka_acq_route.rst |
| static IR drop | 3% per rail (1% partition, 2% top), 2% on AVDD | drop shares (`make drop-shares`): top 0.36%, partition 0.05%, 0.41% in all; AVDD 0.0296 mV (0.0025%) on the routed top | runs/melaka_acq_route.rst |
| hold at the fast corner | met | partition +0.070 ns; top -0.002 ns (1 endpoint) | runs/melaka_acq_route.rst |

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
| `make melaka_acq-final`, `make melaka_acq-eco`, `make melaka_acq-eco2`, `make melaka_acq-eco3` | the routed top and its repair rounds: two against sign-off's extraction (`flow/melaka_acq/eco.tcl`), the third against global routes (`flow/melaka_acq/eco_groute.tcl`), which sign-off reads |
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

- The top is not signed off (runs/melaka_acq_route.rst, `signoff/pending`). After the third
  repair round sign-off reads setup -0.125 ns on four endpoints (a sample buffer port's SRAM index
  into its SRAM's bit-mask pins, through 14 hold cells of earlier rounds and a `nor2_1` at 2.15 ns
  of slew), hold -2 ps on one endpoint at the fast corner, 2 slew and 8 capacitance pins. The
  round's own timing (the flow's constraints on its own extraction) read setup as met, +0.115 ns,
  and its global-route estimate read the electrical pins within limits; the long nets carry more
  capacitance after detailed routing. Why the round's own timing misses the bit-mask path was not
  traced.
  A repair that reroutes only the changed nets was tried and stopped: the router refuses its own
  diagonal patches at partition, macro and port pins (DRT-1010) and then left 384,605 markers.
- Flat timing on the routed top fails: setup -0.202 ns on the same bit-mask path and hold
  -0.021 ns on four endpoints at the fast corner (runs/flat_timing.rst).
- The top's clock tree keeps its level-7 buffers in the centre column, up to 1.4 mm from leaf
  buffers at the die's lower edge; the third round moved the 11 worst of them halfway. Insertion
  delay is about 3.1 ns at the slow corner.
- Rows that hold fixed cells (capture registers, lockup latches) are not cut around the macros in
  the floorplan, so their supply rails crossed three macros. The repair rounds trim those rails
  and move the cells beside the macros; the floorplan itself is not fixed.
- The flow estimates and extracts with 2 ohm vias, nominal capacitance and the platform's Metal5
  capacitance (half of Metal4's), so it reads timing and electrical figures better than sign-off
  does; only the repair rounds use sign-off's via resistance and capacitance.
- The repair rounds' scripts share their routing and reporting steps as copies
  (`flow/melaka_acq/eco.tcl`, `flow/melaka_acq/eco_groute.tcl`); merging them would change the
  inputs of rounds already built.
- The top's scan shift check took 1,072 to 1,344 s on the routed top under load (limit 2,400 s in
  `make signoff`), so it is not in `make ci`.
- Four mutants survive the top's mutation check. A read over a capture write to one sample buffer
  cannot happen, since jobs start only after the capture ends (by reasoning on the scheduler's
  states; a scratch probe counted no such cycle in the six top runs). `ms_index` without reset is
  cleared by `arm` before it is read (a formal proof in a scratch run, not committed). The two
  carrier NCO mutants are caught by the partition's stall run but cannot be told apart at the
  top, whose read server always answers within 8 cycles.
- The locked job-time goal is the one for 48 correlators (see `signoff/pending`).
- The ADC views carry the sheet's single timing figure at every corner, so the macro is derated
  10% as a typical-only view, and its minimum clock-to-out is 0 ns until the analog team gives a
  figure. The sheet names no analog input pins, so the views carry none. The ADC has no layout
  here and is an empty cell in the top's GDS.
