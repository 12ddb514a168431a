Top routing, ECO round and sign-off
===================================

Global and detailed routing
---------------------------

With the fences removed at the start of the tree stage (runs/melaka_acq_cts.rst, tree 5), the
global-route stage of flow variant ``base`` finished: 0 overflow on every layer (Metal2 43.4%,
Metal3 40.7%), 3.75 m of wire, flow setup +0.027 ns and hold +0.050 ns after its repair, with 243
hold buffers and 110 antenna diodes besides the 757 placed beside the partitions. Detailed routing
went from 12,354 markers after its first iteration to 0, antenna repair added 52 diodes, and the
flow's final report read a setup slack of -0.14 ns (TNS -2.95 ns) with its own extraction.

The first GDS merge stopped because the partition's GDS was not among the flow's GDS files and
the ADC, which has no layout here, was not allowed to stay empty. Both are set in the top's
configuration now.

Trial sign-off
--------------

A sign-off run of the routed top (``--only logic,layout,decks,timing,project`` on flow variant
``capture``, whose inputs equal those of ``base``) failed these items::

    fail structure latch: 8 latches not listed under [[allow]] what = "latch": u_scan_latch0.u_latch, ...
    fail structure unread_input: 3 unread inputs ...: apb_paddr[0], apb_paddr[1], apb_pwdata[29]
    fail crossings unlisted/func: u_reg_file.irq_pending (clk) to u_apb_regs.u_irq_sync.stage1 (pclk)
    fail electrical slew/func/slow_1p08V_125C: 71 pins over; worst u_sample_buffer/u_sbuf0/wire2596/A 2.93 ns
    fail electrical capacitance/func/slow_1p08V_125C: 78 pins over; worst ... read_data[14]/Q 416 fF (at most 300)
    fail electrical fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_pclk/X 16 (at most 8)
    fail slack recovery/func/slow_1p08V_125C: -0.57638 ns, u_rst_core/domain_reset_n/Q to u_peak_select/push_select[2]/RESET_B
    fail slack setup/func/slow_1p08V_125C: -0.76522 ns, ... pending_class[3]/Q to ... g_line[12].u_line/entries[6]/D
    fail slack hold/func/fast_1p32V_m40C: -0.033259 ns, u_channelizer/u_dft/point_last/Q to .../product_last/D
    fail clocks slew/func/typ_1p20V_25C: 577.33 ps (at most 150), u_requant/threshold[0]/CLK; 7 of 5748 pins over
    fail routing shorts: VDD and VSS to the obstruction of u_tile0 and u_tile3 on Metal1
    fail drc M1.b 2132, M1.e 655 (along y = 2203.5 um), NW.b 6 (at x = 2067.08 um)
    fail lvs macro/RM_IHPSG13_1P_512x64_c2_bm_bist: 3262 faults at the macro's edge: a wire touches its inner Metal1

The first three were configuration: the lockup latches and the unused address and data bits are
now listed with their reasons, and the interrupt synchronizer's source is ``u_reg_file``.

The timing and electrical misses come from the flow's parasitics. The flow estimates and extracts
with 2 ohm vias and nominal capacitance; sign-off uses the technology LEF's 20 ohm vias and 1.12
times the capacitance at the slow corner. The reset tree's ``buf_1`` cells drove up to 395 fF
there (2.5 ns of slew), which made both the recovery and the setup misses. The tree builder had
also left 16 loads on the roots of ``pclk`` and the four feed clocks, and 21 registers and clock
gates directly on upper branch nets up to 1.2 mm from their driver.

The shorts, the Metal1 spacing markers and the LVS edge faults have one cause. Rows that hold
fixed cells (the capture registers in rows 69 and 70, the lockup latches in row 583) are not cut
around the macros (ODB-0386), so their supply rails cross the first sample buffer, ``u_tile0``
and ``u_tile3``, and cells in those rows could abut the sample buffer's side (NW.b).

ECO round
---------

``make melaka_acq-eco`` (``flow/melaka_acq/eco.tcl``) takes the routed top of variant ``base``
into variant ``eco``. It trims the five supply rails to 1 um short of each macro, blocks 2 um
beside each macro and moves the cells there, splits the clock nets with more than 8 loads, gives
each far clock sink a buffer beside it, and then repairs slew, capacitance, fanout, setup (0.1 ns
margin) and hold against the same extraction that sign-off uses (``flow/lib/extract.tcl``, also
used for the partition's timing views). Only new, resized and moved cells are legalized. All
signal wiring is then routed again: with the old wires kept, the router stopped on their off-grid
jogs at macro and port pins (DRT-1010). Fill goes in after antenna repair, since diodes placed
after fill found no site (DPL-0036).

Own extraction before the repair read slow setup -0.852 ns (TNS -158.7 ns) and fast hold
-0.033 ns with the flow's constraints, 71 slew and 80 capacitance violations, against sign-off's
-0.765 ns and -0.033 ns with the functional constraints. The round trimmed 5 rails, split 5
clock nets, buffered 21 far clock sinks and moved 28 cells off the macros' sides. Repair inserted
124 buffers and resized 10 cells for the electrical rules; setup then needed 6 resized cells,
and hold 72 buffers. The reroute converged to 0 markers, and antenna repair added 327 diodes in
two rounds.

Own extraction after the reroute read slow setup -0.442 ns, hold -0.446 ns at the slow and
-0.231 ns at the fast corner, and 82 slew and 51 capacitance violations. The new wiring differs
from the old, and the repair had judged the new clock buffers' nets by estimate. A second round
(``make melaka_acq-eco2``, the same script on the first round's result) repairs against the
rerouted wiring.

The first round's database was written after its last extraction, which drops the router's
patches (sign-off's ``routing`` then found 8,200 Metal2, 1,218 Metal3 and 441 Metal4 Min_Area
markers). The script now writes the database first; the figures of this round are from the
earlier order.

Sign-off of the first round
---------------------------

``make signoff`` on flow variant ``eco`` (top) and ``base`` (partition). The partition printed
``SIGNOFF PASS corr_tile: 28 passed``, now with the stall run in its bench. The top failed::

    fail setup/func/slow_1p08V_125C: -0.44244 ns, u_sample_buffer/u_read_server/turn[1]/Q to u_sample_buffer/u_port0/sram_address[6]/D; 19 endpoints
    fail hold/func/fast_1p32V_m40C: -0.21141 ns, u_rst_core/domain_reset_n/Q to u_rst_core/u_sync/stage2/SCD; 48 endpoints
    fail hold/func/slow_1p08V_125C: -0.24538 ns, same path; 18 endpoints
    fail slew/func/slow_1p08V_125C: 82 pins over; worst u_sample_buffer/u_port1/_440_/B 4.359 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 51 pins over; worst u_sample_buffer/u_read_server/_339_/Y 864 fF (at most 600)
    fail port_skew/func/slow_1p08V_125C/clk: 0.52714 ns (at most 0.5), u_rst_core/u_sync/stage2/CLK at 3.641, mean 3.113
    fail slew/func/typ_1p20V_25C: 165 ps (at most 150), u_scheduler/arm/CLK
    fail rules/Min_Area/Metal2: 8200 (and Metal3 1218, Metal4 441)
    error inside/corr_tile: nothing shows that this macro is clean

DRC of the top (the kit's deck, split by sign-off into several runs) was still running 90
minutes in when this record was written, so the run's verdict, its DRC result and the drop-share
check that reads it are not in this record. Every other check passed: lock, design, size, equiv,
structure, bench, crossings, parasitics, antenna, corners, coverage, constrained, exceptions,
sdc, rtl, placement, grid, power, gatesim, macros, ir and mutants.

Beside sign-off, the project's checks on the first round's database: four-state reset at both
levels, floorplan figures (56.0% utilization, 30.00 um channels, all 9 chains traced) and AVDD
static IR (0.0296 mV) passed; flat timing failed (runs/flat_timing.rst). The top's scan shift
check timed out at its 900 s limit there; run again alone with 2,400 s it passed all 9 chains
(7,425 shift cycles) in 1,344 s.

The worst hold path ends at the reset synchronizer's second stage, which the round gave a clock
buffer of its own (its clock arrives 0.25 ns later), and the same buffer makes the port-skew miss.
The LVS error came from running both levels' sign-off side by side: the top's LVS ran before the
partition's run had passed. ``make signoff`` now runs the partition's sign-off first.

Not done: the row cutting itself is not fixed in the floorplan, so the rails are trimmed after
routing; fixing it there reruns the top from its floorplan.

Second repair round and its sign-off
------------------------------------

``make melaka_acq-eco2`` runs the same script on the first round's result. Own extraction before
its repair read the first round's figures (slow setup -0.442 ns, hold -0.446 ns slow and -0.231 ns
fast, 82 slew and 51 capacitance violations). Repair inserted 50 buffers and resized 9 cells for
the electrical rules, resized 5 cells for setup and inserted 269 hold buffers; after the reroute
its own extraction read slow setup -0.170 ns, hold +0.106 ns slow and -0.057 ns fast, 62 slew and
56 capacitance violations.

``make signoff`` on flow variant ``eco2`` (top) and ``base`` (partition), whole run with
``--record``: the partition printed ``SIGNOFF PASS corr_tile: 28 passed`` again (1,389 s). The top
printed ``SIGNOFF FAIL melaka_acq (not signed off): 24 passed; failed: routing, lvs, slack, goals;
open: clocks, electrical`` after 4,340 s, DRC taking 4,336 s of it and passing all three of its
items. Its misses::

    fail hold/func/fast_1p32V_m40C: -0.05716 ns, u_channelizer/u_dft/slot_index[0]/Q to .../acc_im[16]/SCD; 10 endpoints (same in shift)
    fail slew/func/slow_1p08V_125C: 62 pins over; worst ANTENNA_102/A 3.523 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 54 pins over; worst wire8842/X 433.6 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/clk: 0.59915 ns (at most 0.5), u_requant/threshold[1]/CLK at 3.736, mean 3.137
    fail slew/func/typ_1p20V_25C: 235.83 ps (at most 150), u_scheduler/arm/CLK
    fail bench_job_cycles/max: 87750 (at most 75000)

The routing (Min_Area), LVS and setup items failed only because their pending rows no longer had
anything under them: Min_Area and the partition's LVS were clean, and setup was met (+0.090 ns,
the run's recorded figure). The goals row named the item without its ``/max``. Power 141.5 mW;
drop shares top 0.36% and partition 0.05% of the supply (``make drop-shares``, 0.41% of the 3%
digital budget). Scan shift passed at both levels (top 1,297 s), four-state reset and floorplan
figures passed, AVDD static IR passed, and flat timing failed (runs/flat_timing.rst).

Why the misses survive a round: the repair judged the nets that it made or changed without
wires (EST-0027, no parasitics for new nets after a SPEF is read), and the full reroute then
gives every net new wiring. Sign-off's extraction of the long nets that stayed over the
capacitance limit read 0.23 to 0.29 fF per um of their bounding box. The clock misses come from
the tree's level-7 buffers, which stand in the centre column and drive leaf buffers at the die's
lower edge over up to 1.4 mm of wire: the leaf inputs see up to 0.61 ns of slew at the slow
corner (42 clock nets have a load over 0.3 ns), and the requantizer's port register is the latest
of the 97 port registers.

Third repair round: repair against global routes
------------------------------------------------

``make melaka_acq-eco3`` (``flow/melaka_acq/eco_groute.tcl``) on the second round's result. It
judges every net by a global route instead of reading an extraction that the repair's own edits
make stale:

- the 11 clock buffers whose loads saw more than 0.45 ns of slew at the slow corner (0.2 ns for a
  register load) move halfway between their driver and the centre of their loads, which splits
  the long wire between two nets (``clkbuf_7_94_0_clk_regs`` from y 1096 to y 590 um, towards
  leaf buffers at y 47 to 123 um);
- the 830 ``buf_1`` and ``buf_2`` cells of the reset tree, whose stages took up to 1 ns each
  into the partitions' ``rst_n`` pins, become ``buf_4``;
- all signal wires are cleared, the top is routed globally, and the parasitics of the global
  routes carry the technology LEF's 20 ohm vias and each corner's capacitance scale. The
  platform's layer rules give Metal5 half of Metal4's capacitance and TopMetal1 none, while a
  quarter of this top's wire is on Metal5 (806 of 3,181 mm); Metal5 and TopMetal1 take Metal4's
  capacitance here;
- two passes of electrical (20% margins), setup (0.1 ns) and hold (0.12 ns) repair, each
  followed by legalizing the new cells and an incremental global route; then detailed routing,
  antenna repair and fill.

Two earlier runs of this round were stopped or replaced. The first used the platform's rules
unchanged: the global-route estimate read setup +0.085 ns and no electrical misses, but sign-off's
extraction of its result read setup -0.115 ns, 57 slew and 27 capacitance pins, on long nets
routed on Metal5; the reset tree change took flat timing's reset path into ``u_tile1`` from
-0.249 to +1.021 ns. The second scaled every layer's capacitance by 1.4 and read setup -1.789 ns
at global route, far below the extraction, so it was stopped before its repair.

The kept run: global route read setup -0.318 ns, hold -0.403 ns slow and -0.517 ns fast, 114
slew and 33 capacitance violations; after the two passes (218 buffers and 27 resized cells for
the electrical rules, 3 cells resized for setup, 15 hold buffers) it read setup +0.172 ns and
hold +0.015 ns fast. Detailed routing converged to 0 markers; antenna repair took two rounds
(77, then 2 nets). Own extraction of the result: setup +0.115 ns slow, hold +0.042 ns slow and
-0.042 ns fast, 2 slew and 8 capacitance violations.

A sign-off run of timing alone (``--only slack,electrical,clocks``) on this result passed all 16
clock items, including port skew and clock slew, and failed::

    fail setup/func/slow_1p08V_125C: -0.1253 ns, u_sample_buffer/u_port0/sram_index[0]/Q to u_sample_buffer/u_sbuf0/u_macro/A_BM[3]; 4 endpoints
    fail hold/func/fast_1p32V_m40C: -0.002396 ns, u_peak_select/complete[2]/Q to u_peak_select/push_select[11]/SCD; 1 endpoint (same in shift)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sample_buffer/u_sbuf4/wire3532/A 2.783 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst wire8990/X 349.1 fF (at most 300)

The setup path runs through 14 hold cells that earlier rounds placed on the bit-mask logic of a
sample buffer, and ends with a ``nor2_1`` that drives 170 fF at 2.15 ns of slew into the
bit-mask pins. The round's own timing (the flow's constraints on its own extraction) read setup as
met (+0.115 ns); why it misses this path was not traced.

A last repair that would route only the changed nets again was tried on this result and not
kept: with sign-off's extraction read, repair inserted 135 buffers, resized 57 cells and added
19 hold buffers, and 471 nets changed. Detailed routing then refused the diagonal patches that
the router had left at pins off its grid on the partitions' and macros' edges and at the top's
ports (DRT-1010, 37 nets, then 3 port nets); with the 2,708 nets that reach those pins cleared
as well, its first iteration left 384,605 markers, and the run was stopped. The script is not
in the repository.

Sign-off of the third round
---------------------------

``make signoff`` on flow variant ``eco3`` (top) and ``base`` (partition), whole run with
``--record``. The partition printed ``SIGNOFF PASS corr_tile: 28 passed`` (1,344 s). The top
printed ``SIGNOFF OPEN melaka_acq (not signed off): 27 passed; open: slack, electrical, goals``
after 4,964 s (DRC 4,956 s, all three items passed; LVS 11 of 11). Nothing failed outside its
pending row. The open items are those of the trial run above, unchanged, and the job-time goal
against its locked bound (87,750 cycles, at most 75,000).

==========  ===========  ===========  ===========  ===========
mode        setup slow   setup typ    setup fast   hold fast
==========  ===========  ===========  ===========  ===========
func        -0.1253 (4)  +1.5388      +1.7561      -0.0024 (1)
shift       +1.0982      +4.2320      +5.9131      -0.0024 (1)
==========  ===========  ===========  ===========  ===========

Hold at the slow and typical corners: +0.121 and +0.058 ns in both modes. Power 141.6 mW. Drop
shares (``make drop-shares``): top 0.363%, partition 0.050%, 0.413% of the 3% digital budget.
Beside sign-off: scan shift passed at both levels (top 1,072 s), four-state reset and floorplan
figures passed (utilization 56.9% top, 57.4% partition; channels 30.00 um), AVDD static IR
0.0296 mV, flat timing failed (runs/flat_timing.rst). ``make signoff`` counted 11 passed and 1
failed (flat timing).
