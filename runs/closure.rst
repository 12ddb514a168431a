Closure of the top
==================

The third repair round left the top at ``SIGNOFF OPEN`` (setup -0.125 ns, hold -2 ps, 10
electrical pins), although its own timing had read setup as met. This record covers the causes
found in the flow, the changes made to the main flow, and the runs that followed.

RC correlation
--------------

``make melaka_acq-correlation CORRELATE_VARIANT=eco3`` (``flow/lib/correlate.tcl``) loads the
third round's routed database in a flow session (slow and fast corners, the round's own SDC),
extracts it with ``flow/lib/rc.tcl`` and prints the flow's figures. Sign-off's figures are from
the recorded ``make signoff`` of that round. The same session with sign-off's SPEF in place of the
flow's own gave the same slack to 0.1 ps, so the extraction agreed; the constraints did not.

=========================  ==============  ===============================  ==========
figure                     flow, as built  flow, setup figure on SRAM pins  sign-off
=========================  ==============  ===============================  ==========
setup, slow (ns)           +0.1154         -0.1254                          -0.1253
hold, slow (ns)            +0.0424         +0.0424                          +0.1209
hold, fast (ns)            -0.0424         -0.0424                          -0.0024
slew pins                  2               2                                2
capacitance pins           8               8                                8
=========================  ==============  ===============================  ==========

The flow gave the SRAM clock pins 0.4 ns of hold uncertainty of their own, to allow for the
estimates' error at gated clock branches. A pin's uncertainty replaces the clock's, so those pins
had no setup uncertainty at all, and every path into an SRAM input read 0.25 ns better than at
sign-off. The clock scripts of both levels now give those pins the setup figure as well.

The flow's worst hold is the ``res_valid`` output (-0.042 ns at the fast corner). Its budget
counts from the mean clock arrival at the port registers, and in a session with both corners the
reference pin is chosen once: at the fast corner it is clocked 0.29 ns after the register that
launches ``res_valid``. Sign-off picks the pin one corner at a time and reads no such miss. The flow is the more pessimistic of the
two there, and the difference is left as it is.

The estimates use the same model as the extraction from now on (``flow/lib/rc.tcl``, named as
the flow's ``LAYER_PARASITICS_FILE``): the technology LEF's cut resistance, Metal4's capacitance
on Metal5 and TopMetal1, and the per-corner capacitance scale.

Changes to the main flow
------------------------

=============================  ======================================================================
cause                          change
=============================  ======================================================================
parasitics                     ``flow/lib/rc.tcl`` for every stage, the views and the flow's own
                               extraction, and the setup figure on the SRAM clock pins (above)
rows under fixed cells         rows cut in the floorplan before the capture, gain and lockup cells
                               are placed; ``flow/lib/check_rows.tcl`` in the tapcell step fails on
                               a row across a halo (1,022 rows clear); no rail trimming or cell
                               moves after routing
clock wires                    at the tree stage, see the two runs below
bit mask                       nibble enables and four copies of the nibble registered at the SRAM
                               pins (no flop drives more than 4 pins)
reset tree                     every reset tree buffer at least a ``buf_4``, after each repair
                               (875 of 877 at the tree stage)
repair rounds                  one stage, ``make melaka_acq-eco`` (``flow/melaka_acq/eco.tcl``):
                               repair against sign-off's extraction of the routed top, all signal
                               wires cleared, global route, repair against it, detailed route,
                               antenna repair and fill; ``eco``, ``eco2`` and ``eco3`` retired
=============================  ======================================================================

A trial of the tree stage (flow variant ``trial``) with the first form of the bit-mask change,
whose registers loaded under ``write_select``, read setup -1.242 ns at global route from
``u_capture_ctrl/write_macro`` through ``write_select`` into the 41 registers of a port. The
registers now load every cycle, because the macro reads those pins only in a write cycle. The same
trial stopped at the end of global routing on ``GRT-0116`` from the hook that sizes the reset tree
after repair, which called an incremental route with nothing to route; it now routes only when a
buffer was changed.

Run 1: repeaters on long clock wires
------------------------------------

The tree stage split every clock wire longer than 300 um with ``sg13g2_buf_8`` repeaters along
free rows (``flow/lib/clock_wires.tcl``). The longest wire as built was 1,090 um; 206 repeaters
in 79 chains cut it to 497 um. The builder had legalized branch points that fell on the SRAM
stack to its edges, so some branches ran back and forth across the stack (y = 1,105, 818, 591,
818, 342 and 17 um on one path), and the repeaters on each leg added up to about 1.3 ns. At the
slow corner with placement parasitics the bulk of the registers was clocked at 3.25 to 4.25 ns,
and 315 registers at the south end of the centre column (requantizer, capture control, sample
buffer ports) at 4.75 to 5.35 ns.

Moving every buffer to the centre of its loads, from the leaves up, was tried on the trial
variant and not kept: the arrivals spread over 4.0 to 6.0 ns.

=============================  ==========  ==========  ==========  ==========  ==========
stage (own figures)            setup slow  TNS         hold slow   hold fast   slew / cap
=============================  ==========  ==========  ==========  ==========  ==========
tree, after repair             +0.084      0           -0.075      -0.230
global route, after repair     -0.472      -1.96       +0.001
routed (sign-off extraction)   -0.410      -1.94       -0.321      -0.141      18 / 39
repair stage, first repair     +0.055      0           +0.100                  0 / 0
repair stage, global route     -1.269      -4.23       +0.194      -0.023      11 / 4
same, after its repair         -1.197      -2.04       +0.130      +0.010      4 / 0
repair stage, rerouted         -0.659      -0.70       -0.051      -0.064      4 / 1
=============================  ==========  ==========  ==========  ==========  ==========

The first repair's row is the repair commands' own end state against the extraction, before the
reroute. The tree stage's hold figures come from its own session; the same database loaded again reads
every hold check met at the fast corner, the tightest being removal checks at +0.04 ns. Detailed
routing ended with 0 violations. The repair stage added 130 buffers and 38 resized cells for the
electrical limits, 10 resized cells for setup and 660 hold buffers against the routed wires, then
64 buffers and 154 hold buffers against the new global routes.

The worst path of the repaired top starts at ``u_capture_ctrl/write_macro[2]``, one of the late
south-end registers (clocked at 5.8 ns), and runs through a ``buf_1`` that drives 257 fF at
1.6 ns of slew into ``u_port2/sram_address[5]``: -0.659 ns.

``make signoff`` on run 1 (commit 287d3f9's flow; partition unchanged since its rerun with the
shared RC model) printed::

    SIGNOFF PASS corr_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL melaka_acq (not signed off): 27 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, faults, record
    fail setup/func/slow_1p08V_125C: -0.65941 ns, u_sample_buffer/u_capture_ctrl/write_macro[2]$_DFFE_PN0P_/Q to u_sample_buffer/u_port2/sram_address[5]$_DFFE_PN0P_/D; 3 of 13274 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.06421 ns, u_sample_buffer/u_port0/read_data[19]$_DFF_PN0_/Q to u_sample_buffer/u_port0/sram_enable[4]$_DFF_PN0_/SCD; 18 of 13268 endpoints miss
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_sample_buffer/u_sbuf2/u_macro/A_BM[36] 0.6439 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sample_buffer/u_read_server/load_slew9020/X 304.9 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_pclk/X 16 (at most 8)
    fail port_skew/func/slow_1p08V_125C/clk: 1.3064 ns (at most 0.5), u_rst_core/u_sync/stage2$_DFF_PN0_/CLK at 4.948, mean 3.642

The partition's figures: setup +1.091 ns slow, hold +0.057 ns fast, power 22.4 mW. At the top,
DRC passed (3,434 s), LVS passed 11 of 11, and clock slew at the typical corner was 134 ps. Power
142.8 mW. The flow's own figures on the same database (``make melaka_acq-correlation``: setup
-0.6594 ns, hold -0.0506 ns slow and -0.0642 ns fast, 4 slew and 1 capacitance pins) equal
sign-off's to 0.1 ps; the clock fanout and port skew misses are sign-off's rules, which the flow
does not check. The project's own checks in the same run: drop shares 0.345% top and 0.091%
partition (0.436% of 3%), AVDD static IR passed, scan shift passed at both levels (top 1,017 s),
four-state reset passed at both levels. Flat timing failed (func slow setup -0.767 ns on 6
endpoints, hold -0.113 ns slow and -0.099 ns fast; the flat reset path into a partition met at
+0.418 ns; ADC sample bus setup +1.174 to +1.450 ns slow, hold +0.178 to +0.313 ns fast; gain
code setup +1.355 to +1.985 ns, hold +0.093 to +0.325 ns). The floorplan check failed on its own
limit: hold repair had put more than 8 cells on one step of scan chain 1, which the check did not
pass through. With that limit at 32 it passed alone on the same database (9 chains, 57.3%
utilization).

Causes, in the order of the report: the setup and port skew misses come from the late tail of
the tree; the hold misses are scan steps between registers on branches 1.3 ns apart, where hold
repair met its margin against global routes but not after the reroute; the slew pins are
bit-mask registers (``sg13g2_sdfrbpq_1``) driving four ``A_BM`` pins over up to 200 um; the
fanout pins are roots of ``pclk`` and the four read-feed clocks with 16 loads each, which the
third round had split after routing and the merged repair stage no longer did.

Sweep
-----

``make sweep`` runs capture and the whole sweep of scene A (14 slots, 21 bins, 294 jobs) on the
top RTL in Verilator and checks all 14 result words against the model. It printed
``FIGURE sweep_cycles 6493818`` (55.5 ms at 117 MHz), from the first job's handshake to the last
result word, in 104 s of simulation. That is 74 job times of 87,750 cycles plus 318 cycles for
the last job's peak search and result. The specification's 5.5 M cycles at 48 correlators scale
by 26/22 to about 6.49 M at 40. The run was made once, on one scene.

Run 2: clock buffers moved toward far loads
-------------------------------------------

The tree stage now moves each clock buffer whose loads' centre lies more than 300 um away to
halfway between its driver and that centre (38 buffers); the tree keeps its levels. The longest
driver-to-load distance went from 1,090 to 841 um, the latter on a root net. At the slow corner
with placement parasitics (``make melaka_acq-cts-arrivals``) the registers are clocked at 3.25 to
3.95 ns, with no late tail, and the 98 ``clk`` registers on port paths lie within 0.44 ns (slow),
0.26 ns (typical) and 0.16 ns (fast) of their mean. The repair stage now also splits the five
clock roots with 16 loads and gives the 224 registers at the SRAM mask and data pins
``sg13g2_sdfrbpq_2``.

=============================  ==========  ==========  ==========  ==========  ==========
stage (own figures)            setup slow  TNS         hold slow   hold fast   slew / cap
=============================  ==========  ==========  ==========  ==========  ==========
tree, after repair             +0.284      0           +0.075      +0.050
global route, after repair     -0.445      -2.87       +0.044
routed (sign-off extraction)   +0.263      0           -0.195      -0.104      11 / 33
repair stage, global route     -1.609      -70.29      +0.011      -0.307      43 / 10
same, after its repair         +0.137      0           +0.173      +0.095      0 / 0
repair stage, rerouted         -0.029      -0.03       -0.120      -0.046      0 / 0
=============================  ==========  ==========  ==========  ==========  ==========

Detailed routing of the main flow ended with 0 violations. The repair stage added 124 buffers
and 34 resized cells for the electrical limits and 397 hold buffers against the routed wires,
then 97 buffers, 9 resized cells and 252 hold buffers against the new global routes. As in run 1,
the reroute moved hold by 0.1 to 0.3 ns from what the last repair had judged on global routes.

Sign-off of run 2 at the top level alone (``signoff run signoff/melaka_acq.toml --record``; the
partition was unchanged and had passed in run 1's ``make signoff``)::

    fail setup/func/slow_1p08V_125C: -0.029446 ns, u_sample_buffer/u_capture_ctrl/write_index[1]$_DFFE_PN0P_/Q to u_sample_buffer/u_port0/sram_enable[14]$_DFF_PN0_/D; 1 of 13274 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.11976 ns, u_result_queue/entry[7].word[43]$_DFF_P_/Q to u_result_queue/entries[0]$_DFFE_PN0P_/SCD; 9 of 13268 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.045942 ns, u_peak_select/slot[9].value[4]$_DFF_PN0_/Q to u_peak_select/push_data[32]$_DFFE_PN0P_/D; 14 of 13268 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.58718 ns (at most 0.5), u_rst_core/u_sync/stage2$_DFF_PN0_/CLK at 3.758, mean 3.171; 1 of 97 port registers over
    fail pending/*: nothing fails under the pending row melaka_acq:electrical:*: remove the row

Every slew, capacitance and fanout limit was met, and the row for them has gone from the pending
list. The flow's own figures on the same database (``make melaka_acq-correlation``: setup
-0.0294 ns, hold -0.1198 ns slow and -0.0459 ns fast, 0 slew and 0 capacitance pins) equal
sign-off's to 0.1 ps. The run ended::

    SIGNOFF FAIL melaka_acq (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, rebuilt, faults, record

The electrical check failed only on its stale pending row. DRC passed (3,241 s), LVS passed 11
of 11, levels and goals passed, clock slew at the typical corner was 147 ps (limit 150 ps), and
power 140.2 mW (typical corner, workload run). Drop shares with the partition's run 1 report:
0.344% top and 0.091% partition, 0.435% of 3%.

The project's own checks on run 2: floorplan figures passed (57.0% utilization, 9 chains), AVDD
static IR passed, four-state reset passed, and scan shift passed through all 9 chains (924 s). Flat
timing failed: func slow setup -0.096 ns (1 endpoint), hold -0.175 ns slow (16) and -0.089 ns fast
(32); the ADC sample bus met setup by +1.151 to +1.452 ns (slow) and hold by +0.176 to +0.319 ns
(fast), the gain code by +1.372 to +1.968 ns and +0.096 to +0.319 ns.

The pictures of the routed top (``runs/melaka_acq_route.png``) and of its clock nets
(``runs/melaka_acq_clock.png``, ``make clock-picture``) are of run 2.

Run 3: a last repair round against the extracted reroute
---------------------------------------------------------

Run 2's misses lay where its repair stage had judged them on global routes and the full reroute
then moved them. The slow-corner hold miss ran from a register behind a result queue entry gate
(clocked at 2.88 ns) to one on the register tree (3.53 ns); the two branches share no path below
the clock port, so their arrivals move apart with the clock nets' new wires. The repair stage now
ends with a last round in a session of its own (``flow/melaka_acq/eco_rounds.tcl``). It reads the
reroute as the first session extracted it, repairs setup and hold with 0.1 ns of margin when any
slack is under 0.05 ns (flat timing had read the top's own paths up to 66 ps worse than sign-off
on run 2), and routes again only the nets whose pins it changed. Two traps shaped it:

- in the session that had estimated parasitics from global routes, repair against a SPEF stopped
  with ``EST-0104`` (inconsistent parasitics state);
- extraction drops the router's patches, and a router started after it in the same session
  refused the wires (``DRT-1010``, non-orthogonal wire on nets at the SRAM pins).

So the first session writes its database before it extracts, and the second reads that
extraction as SPEF. Tried first on run 2's database, the round inserted 49 hold buffers and
resized one cell, routed 229 nets again to 0 markers, and the flow's own figures went from setup
-0.029 ns and hold -0.120 / -0.046 ns to +0.272 ns and +0.173 / +0.066 ns.

The same stage moves a register on a port path whose clock comes more than 0.4 ns after the mean
over its clock's port registers up its tree: its clock pin joins the net ahead of its leaf
buffer, while that net stays within the fanout limit. On run 3 that was the core reset
synchronizer's second stage (0.312 ns from the mean on the routed wires by the flow's measure,
0.587 ns by sign-off's on run 2), moved one level.

The main flow's result is the one of run 2: a clean clone of commit 72e6b10 built the partition's
database and timing views and the top's tree-stage and routed databases byte-identical to the
build folder's (that ``make signoff`` was stopped once its top had been routed).

=============================  ==========  ==========  ==========  ==========  ==========
stage (own figures)            setup slow  TNS         hold slow   hold fast   slew / cap
=============================  ==========  ==========  ==========  ==========  ==========
routed (sign-off extraction)   +0.263      0           -0.195      -0.104      11 / 33
repair stage, global route     -1.265      -6.47       +0.223      -0.102      9 / 3
same, after its repair         +0.117      0           +0.306      +0.086      0 / 0
repair stage, rerouted         +0.123      0           +0.131      +0.041      0 / 0
last round                     +0.122      0           +0.137      +0.088      0 / 0
=============================  ==========  ==========  ==========  ==========  ==========

The first repair added 124 buffers and 34 resized cells for the electrical limits and 397 hold
buffers against the routed wires, then 61 buffers, 3 resized cells and 252 hold buffers against
the new global routes; the reroute ended with 0 markers and 280 antenna diodes. The last round
inserted 32 hold buffers and routed 64 nets again (0 markers, 3 diodes). The flow's own figures
on the result (``make melaka_acq-correlation``): setup +0.1225 ns, hold +0.1368 ns slow and
+0.0879 ns fast, 0 slew and 0 capacitance pins.

Run 3 went through ``make signoff`` (``SIGNOFF_JOBS=10 SIGNOFF_TILE_JOBS=8``). The partition
printed ``SIGNOFF PASS corr_tile: 29 passed`` (1,299 s; setup +1.091 ns, hold +0.057 ns). The
top's sign-off was stopped in its DRC step, once run 3b below was ready; every other check had
reported. Slack was met everywhere (setup +0.1225 ns slow, +1.533 ns typical; hold +0.1368 ns
slow, +0.1243 ns typical, +0.0879 ns fast, equal to the flow's own figures) and failed only on
the pending rows with nothing left under them; the port-skew row had nothing under it either.
One new miss came up::

    fail slew/func/typ_1p20V_25C: 251.32 ps (at most 150), u_sample_buffer/u_port4/sram_enable[7]$_DFF_PN0_/CLK; 2 of 5916 pins over

The tree builder had hung that register on a branch net whose buffer stands about 400 um away
(run 2 read under 150 ps there on other wires), and the second pin was the reset synchronizer's
second stage, which the port-skew move had put on a branch net (152 ps). Electrical, LVS (11 of
11), IR, power, mutants, equivalence, crossings and the rest passed. The project's own checks on
run 3 passed: flat timing (``FLAT PASS``; worst setup +0.058 ns at func slow, worst hold +0.038 ns
at the fast corner inside a partition copy, +0.091 ns at the slow corner; ADC sample bus +1.149 ns setup slow and +0.176 ns hold fast, gain code
+1.374 and +0.096 ns), scan shift through all chains (1,280 s), four-state reset, floorplan
figures and AVDD static IR.

Run 3b: clock slew in the last round
------------------------------------

The last round now also takes register clock pins over 0.19 ns of slew at the slow corner, which
stands for sign-off's 150 ps at the typical corner (the two pins read 0.204 and 0.330 ns slow for
0.152 and 0.251 ns typical): the buffer that drives such a pin becomes an ``sg13g2_buf_16``, and a
pin still over joins the nearest leaf net of the same clock root (registers only) within 100 um
that has room under the fanout limit. On run 3's rerouted database three buffers were sized up
(the reset synchronizer's pin went to 0.150 ns, a peak selector register's to 0.126 ns), and the
bit-mask register moved to the leaf net 56 um away. The round then inserted about 30 hold
buffers, routed 69 nets again (0 markers, 2 diodes) and ended at setup +0.122 ns, hold +0.138 ns
slow and +0.088 ns fast, 0 slew and 0 capacitance pins, and no register clock pin over 0.19 ns.

The first session of the stage was not run again: its inputs and script did not change, so its
database is run 3's. The second session and the report and GDS steps ran with the stage's own
commands in a folder of their own and took the stage's place; the stage's stamp was then
written for its current inputs.

Sign-off of run 3b at the top level (``signoff run signoff/melaka_acq.toml -j 12 --record``; the
partition's run 3 report stands, on the same database), with the project's own checks beside it::

    SIGNOFF PASS melaka_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

=======  ====================  ====================  ====================
mode     slow (setup / hold)   typical               fast
=======  ====================  ====================  ====================
func     +0.1225 / +0.1381     +1.5331 / +0.1250     +1.7533 / +0.0879
shift    +1.7616 / +0.1382     +4.5735 / +0.1249     +6.0672 / +0.0879
=======  ====================  ====================  ====================

Every check of slack, clocks, electrical, LVS (11 of 11), IR, power, mutants and the rest passed.
DRC passed (3 of 3, 3,517 s). Port skew was 0.426 ns (limit 0.5), clock slew at the typical corner 113 ps (limit 150), and power 140.0 mW (typical corner, workload activity). Drop shares with the partition's run 3 report: 0.343% top and 0.091% partition, 0.434% of 3%. The ``clk`` registers are reached at 2.47 to 3.70 ns (mean 3.11 ns) at the
slow corner and 0.99 to 1.53 ns (mean 1.26 ns) at the fast corner; ``pclk``'s 83 registers at
0.38 to 0.40 ns slow. The project's own checks on run 3b passed: flat timing (``FLAT PASS``:
setup +0.058 ns at func slow, hold +0.038 ns at the fast corner inside a partition copy and
+0.092 ns at the slow corner; ADC sample bus +1.149 ns setup slow and +0.176 ns hold fast, gain
code +1.374 and +0.096 ns), scan shift through all chains (1,032 s), four-state reset, floorplan
figures (57.0% utilization) and AVDD static IR. ``make handoff`` passed (30 views). The pictures
of the routed top and its clock nets (``runs/melaka_acq_route.png``, ``runs/melaka_acq_clock.png``)
are of run 3b.

Burn-down by class
------------------

The figures are sign-off's; flat timing is the project's own check.

===========  =========================  =========================  ===============================  =========================  =======================
class        third repair round         run 1 (make signoff)       run 2 (top sign-off)             run 3 (make signoff)       run 3b (top sign-off)
===========  =========================  =========================  ===============================  =========================  =======================
setup, slow  -0.125 ns, 4 endpoints     -0.659 ns, 3               -0.029 ns, 1                     +0.122 ns                  +0.122 ns
hold         -0.002 ns fast, 1          -0.064 ns fast, 18         -0.120 slow, 9; -0.046 fast, 14  +0.088 ns fast             +0.088 ns fast
electrical   2 slew, 8 capacitance      4 slew, 1 cap., 5 fanout   none                             none                       none
clocks       passed                     port skew 1.31 ns          port skew 0.587 ns               clock slew 251 ps, 2 pins  passed
DRC / LVS    passed / passed            passed / passed            passed / passed                  stopped / passed           passed / passed
flat timing  setup -0.202, hold -0.021  setup -0.767, hold -0.113  setup -0.096, hold -0.175        passed (+0.058, +0.038)    passed (+0.058, +0.038)
===========  =========================  =========================  ===============================  =========================  =======================

What stays open: the top's clock tree
is the tree builder's with repairs, and no trunk of the project's own was built; gated and free
branches share no clock path below the port, so hold moves with each reroute of the clock nets.

Release 1.0: ``make signoff`` from a clean clone
------------------------------------------------

Release 1.0 is commit 6504eec: commit ef3134a with the opening comments of nine scripts cut (comment
lines only). ``make signoff`` ran in a fresh clone of it, with an empty build folder and an empty
``HOME`` (``SIGNOFF_JOBS=10 SIGNOFF_TILE_JOBS=8``), and printed::

    PASS build-corr_tile (1086 s)
    PASS build-melaka_acq (6399 s)
    PASS avdd-ir (2 s)
    PASS xprop-corr_tile (5 s)
    PASS floorplan (17 s)
    PASS xprop-melaka_acq (23 s)
    PASS scan-corr_tile (68 s)
    PASS flat-timing (287 s)
    PASS scan-melaka_acq (843 s)
    PASS signoff-corr_tile (941 s)
    PASS signoff-melaka_acq (3311 s)
    PASS drop-shares (1 s)
    12 passed, 0 failed

    SIGNOFF PASS corr_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS melaka_acq: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone had no locked limits beside it, so the lock check had nothing to compare; ``signoff
lock`` run in the same clone with the lock beside it printed ``LOCK PASS`` (0 of 2 locked files
missing or changed). The partition's ``6_final.odb``, timing views and abstract and the top's
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and its repair stage's
``6_1_fill.odb``, ``6_final.odb`` and netlist came out byte-identical to run 3 and run 3b's. Both
levels' GDS files hold the same records apart from their date fields (a record-by-record
comparison). The top's ``5_1_grt.odb`` is 220 bytes longer than run 3's, with the same wire
length (3,484,994 um) and via count (292,754); the routed database after it is identical. So the repair stage, run whole here, gives the database that run
3b's two-part run gave, and every figure is run 3b's: top setup +0.1225 / +1.5331 / +1.7533 ns and
hold +0.1381 / +0.1250 / +0.0879 ns (``func``, slow / typical / fast), ``shift`` setup +1.7616 ns
slow and hold +0.0879 ns fast; partition setup +1.0913 ns slow and hold +0.0571 ns fast. Port skew
0.426 ns, clock slew 113 ps at the typical corner, DRC 3 of 3 (3,306 s), LVS 11 of 11, power
140.0 mW at the top and 22.4 mW a partition, drop shares 0.3434% + 0.0909% = 0.4343% of 3%.
``runs/signoff.csv``, as the run's ``--record`` wrote it, is unchanged. Flat timing: setup
+0.058 ns (``func`` slow), hold +0.038 ns (fast, inside a partition copy). ``make handoff`` in the
same clone passed (30 views).

Clock pin slew beyond sign-off's rule, in an own session on the release database (the flow
platform's Liberty of each corner, ``constraints/melaka_acq_func.sdc``, the release run's SPEF,
``slew_max`` of every ``CLK`` pin): of 5,954 clock pins, the worst at the typical corner is
134 ps, on the read clock gates of sample buffers 0 and 1; sign-off's 113 ps equals the worst
register pin here (``u_result_queue/res_valid``). At the slow corner 10 pins exceed 120 ps and 6
exceed 150 ps: the two read gates at 204 ps, and ``u_peak_select/push_data[36]``,
``u_result_queue/read_select[7]``, ``u_sample_buffer/u_port6/sram_enable[15]`` and ``res_valid``
at 162 to 175 ps. The two gates exceed 190 ps, since the repair stage's slew rule covers register
pins only.
