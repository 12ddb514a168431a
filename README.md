# Melaka-ACQ

Melaka-ACQ is the GLONASS L1 FDMA acquisition engine of a multi-constellation timing receiver, in
IHP SG13G2 at 117 MHz. An ADC macro delivers 4-bit complex samples at 9 Msps. The top level sets
the ADC gain, splits the band into the 14 frequency slots with a polyphase channelizer, stores up to
3 ms of 2-bit samples per slot in seven SRAMs, and four copies of the hardened partition
`corr_tile` search every slot and Doppler bin over all 1,022 half-chip code phases. The best peak
of each slot leaves on a 64-bit valid/ready link.

![routed top level](runs/melaka_acq_route.png)

**Status: not signed off.** The partition is signed off (`SIGNOFF PASS corr_tile: 29 passed`).
The top is not. Its last `make signoff` (run 1 of the main flow with one repair
stage, runs/closure.rst) printed `SIGNOFF FAIL melaka_acq (not signed off): 27 passed; failed:
clocks; open: slack, electrical`. DRC, LVS, antenna, IR, power and every other check passed there.
Setup missed by 0.659 ns on 3 endpoints, hold by 0.064 ns on 18 at the fast corner, port skew was
1.31 ns against 0.5 ns, and 4 slew, 1 capacitance and 5 clock fanout pins were over. The flow has
since changed its clock tree stage and repair stage for these causes. Run 2, built with it and
signed off at the top level alone, meets every electrical limit and misses setup by 0.029 ns on
one endpoint, hold by 0.120 ns (slow, 9 endpoints) and 0.046 ns (fast, 14), and port skew by
0.087 ns on one register; that run printed `SIGNOFF FAIL melaka_acq (not signed off): 27 passed;
failed: clocks, electrical; open: slack`, the electrical check failing only on a pending row that
had nothing left under it (since removed). DRC and LVS passed in both runs. Every miss is a
row in `signoff/pending` and is listed under open items below. Flat timing fails on the same
paths.

## RTL freeze

The RTL is frozen at commit 80da329, the last commit that changed `rtl/`. From here on, an RTL
change needs a reason from a report, a review finding or a failing test, named in its commit.
One change has been made since: dca544a registers the sample buffers' bit mask and write nibble
at the SRAM pins, with the third round's sign-off report (setup and slew on the bit-mask net) as
its reason.
The partition's port budgets in the sign-off configuration are frozen with it: inputs and outputs
3.4 ns in `func` and 16 ns in `shift`, driven by `sg13g2_buf_4` into 15 fF. The measured outlines
(`scripts/check_floorplan.tcl` on the final databases) are:

| level | die (um) | core (um) |
|---|---|---|
| `corr_tile` | 1129.92 x 914.76 | 1120.32 x 907.20 |
| `melaka_acq` | 3349.44 x 2211.30 | 3349.44 x 2211.30 |

## Targets and results

Figures name the run that made them (records in `runs/`). "Run 1" is the `make signoff` of the
top's main flow with repeaters on its long clock wires (commit 21018d4 records it), "run 2" the
same flow with clock buffers moved instead (commit af28115 and later).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 117 MHz (8.547 ns), slow corner, 5% OCV | setup +1.091 ns slow, hold +0.057 ns fast | `make signoff`, runs/closure.rst |
| core clock, top | 117 MHz | run 1: setup -0.659 ns (3 endpoints, slow), hold -0.064 ns fast (18 endpoints); run 2: setup -0.029 ns (1), hold -0.120 ns slow (9), -0.046 ns fast (14) | runs/closure.rst |
| clocks, top | port registers within 0.5 ns of their mean, clock slew at most 150 ps (typical) | run 1: port skew 1.31 ns slow, clock slew 134 ps; run 2: port skew 0.587 ns slow (1 of 97 registers over), clock slew 147 ps | runs/closure.rst |
| ADC sample bus | 65% budget (5.55 ns), 2.2 ns to the capture register | run 2 flat timing: setup +1.151 ns slow, hold +0.176 ns fast | runs/closure.rst |
| ADC gain code | 65% budget | run 2 flat timing: setup +1.372 ns slow, hold +0.096 ns fast | runs/closure.rst |
| partition size | about 16,000 cells | 16,642 logic cells at `NUM_CORR` 40 | runs/trial_synthesis.rst |
| top size | about 15,000 cells of its own | 21,756 logic cells before the bit-mask registers (168 flops more now) | runs/trial_synthesis.rst |
| job time, 3 ms | ceil(1022/`NUM_CORR`) x 3,375 | 87,750 cycles (top bench, workload run) | signoff bench |
| full sweep | 5.5 M cycles at 48 correlators, about 6.49 M at 40 | 6,493,818 cycles (55.5 ms), `make sweep` on the top RTL, scene A | runs/closure.rst |
| utilization | 52% top, 54% partition | 57.0% top (run 2), 57.4% partition, routed (`scripts/check_floorplan.tcl`) | runs/closure.rst |
| channels between partitions | at most 30 um | 30.00 um, empty | runs/closure.rst |
| centre column routing | no overflow | 0 overflow at global route (runs 1 and 2) | runs/closure.rst |
| static IR drop | 3% per rail (1% partition, 2% top), 2% on AVDD | run 2 drop shares: top 0.344%, partition 0.091%, 0.435% in all; AVDD passed | runs/closure.rst |
| power | | run 2: 140.2 mW top (each partition counted at its own 22.4 mW), typical corner (1.20 V, 25 C), activity of the sustained workload run (`test=workload`), glitch power left out | `make signoff` |

## Using it

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also needs OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, SymbiYosys (sby) and Python 3 with NumPy.

| command | does |
|---|---|
| `make ci` | the landing checks (the test command): function checks with coverage and mutants at both levels, the partition and top flows through global placement with their checks, early sign-off, the project's own tests |
| `make sim-tile`, `make sim-top` | the benches in Verilator |
| `make sim-tile-param` | the partition at `NUM_CORR` 32, 44, 48, 60 and 64 against the model |
| `make corr_tile-final`, `make corr_tile-abstract` | the routed partition, its GDS and timing views |
| `make melaka_acq-final`, `make melaka_acq-eco` | the routed top and its one repair stage (`flow/melaka_acq/eco.tcl`: against sign-off's extraction, then against new global routes, then the reroute), which sign-off reads |
| `make melaka_acq-correlation` | the flow's own timing and electrical figures on the routed top, for comparison with sign-off's |
| `make routed-pictures`, `make clock-picture` | the pictures of both routed levels and of the top's clock nets in `runs/` |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (see doc/integration.rst); `make handoff-fault` shows its check refusing an empty and a missing view |
| `make sweep` | capture and the whole 14-slot sweep on the top RTL, `FIGURE sweep_cycles` (about 2 minutes, outside `make ci`) |
| `make formal-capture` | the proof that `ms_index` needs no reset (sby); `make formal-capture-faults` shows it failing |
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
| `doc/` | specification, interface, integration, design review |
| `runs/` | run table, run records, layout pictures |

## Open items

- The top is not signed off (runs/closure.rst, `signoff/pending`). Run 1's `make signoff` failed
  the clock rules (port skew 1.31 ns: repeaters on the tree's long branches made a tail of
  registers 1.3 ns late at the south end of the centre column) and missed setup by 0.659 ns,
  hold by 0.064 ns, and the slew, capacitance and fanout limits on 10 pins. Run 2 misses setup by
  0.029 ns, hold by 0.120 ns, and the port-skew limit by 0.087 ns; the reroute at the end of the
  repair stage moves hold by up to 0.3 ns from what its last repair judged, and a second pass of
  the same stage was not run.
- No `make signoff` from a clean checkout was run. The figures come from runs in the project's
  own build folder, whose stages are redone when their inputs' content changes.
- The top's clock tree is the tree builder's, with buffers moved toward far loads after it. A
  trunk designed from the floorplan (centre-column trunk, one branch per region) was not built;
  repeaters on the builder's tree (run 1) and buffers moved to their loads' centres (a trial,
  arrivals spread over 2 ns) were worse.
- The repair stage clears and reroutes every signal net, since the router stops on the routed
  top's own jogs at macro and port pins when it keeps them (DRT-1010). Its last repair is judged
  against global routes, so what detailed routing changes is seen only by the next extraction; a
  second pass is the same stage run again.
- The tree stage of the top sizes the reset tree up after its hold repair; the stage after it
  repairs hold again. The repair stage sizes it first.
- The registers at the SRAM mask and data pins get `sg13g2_sdfrbpq_2` in the repair stage, not
  in synthesis.
- Flat timing fails on run 2 (func slow setup -0.096 ns, hold -0.175 ns slow and -0.089 ns
  fast) as on run 1 (setup -0.767 ns), on the same causes as the top's sign-off.
- Release 1.0 is not made, since the top is not signed off.
- The top's scan shift check took 1,017 to 1,344 s on the routed top under load (limit 2,400 s in
  `make signoff`), so it is not in `make ci`.
- Four mutants survive sign-off's mutation check of the top, and each has a project check
  instead: a bench monitor for a read meeting a capture write (compiled only in the project's own
  bench build, since sign-off's bench may not reach inside the design), `make formal-capture` for
  `ms_index` without its reset, and the partition's stall run (`test=stall`, seed 9) for the two
  carrier NCO mutants, which the top's read server, answering within 8 cycles, cannot show.
- The ADC views carry the sheet's single timing figure at every corner, so the macro is derated
  10% as a typical-only view, and its minimum clock-to-out is 0 ns until the analog team gives a
  figure. The sheet names no analog input pins, so the views carry none. The ADC has no layout
  here and is an empty cell in the top's GDS.
