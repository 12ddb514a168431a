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

Burn-down by class
------------------

=================  ===============================  =============================  =============================
class              third repair round (sign-off)    run 1 (make signoff)           run 2 (top sign-off)
=================  ===============================  =============================  =============================
setup, slow        -0.125 ns, 4 endpoints           -0.659 ns, 3                   -0.029 ns, 1
hold               -0.002 ns fast, 1                -0.064 ns fast, 18             -0.120 ns slow, 9; -0.046 fast, 14
electrical         2 slew, 8 capacitance            4 slew, 1 capacitance, 5 fan.  none
clocks             passed                           port skew 1.31 ns              port skew 0.587 ns
DRC / LVS          passed / passed                  passed / passed                passed / passed
flat timing        setup -0.202, hold -0.021        setup -0.767, hold -0.113      setup -0.096, hold -0.175
=================  ===============================  =============================  =============================

What stays open: the reroute at the end of the repair stage moves hold by up to 0.3 ns and setup
by up to 0.17 ns from what its last repair judged on global routes, and a second pass of the same
stage was not run in this session; the reset synchronizer sits 0.09 ns past the port-skew limit;
no trunk of the project's own was built.
