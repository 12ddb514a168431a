Top clock tree
==============

The top was placed again with its nine scan chains stitched after global placement (the
partitions' chains, their lockup latches and 707 or 708 of the top's ``clk`` flops in chains 0 to
7, the 83 ``pclk`` flops in chain 8). The shift check (``scripts/check_scan.py``) passed on that
netlist with the routed partition inside: 7,425 shift cycles, every bit of every chain compared,
in 885 s. Figures below are at the slow corner with placement parasitics after the tree.

Tree 1: scan enables at 16 ns
-----------------------------

After the tree and repair, setup read -13.751 ns (TNS -122,615 ns) in the flow. The flow SDC gave
``scan_en``, ``scan_mode`` and ``scan_in`` input delays of 16 ns, the shift budget, against the
8.547 ns clock, so every path through a scan enable failed and the repair spent itself on them.
Read with the functional SDC, WNS was -1.64 ns, on the ADC sample paths.

The tree builder also balanced the register tree against the partitions' insertion delay from
their timing views (65 delay buffers at the root), which is intended, but with buffers every
100 um on a 3.3 mm die the register tree ran 20 levels deep: insertion 2.87 to 4.89 ns.

Tree 2: budgets fixed, trunk buffers at 200 um, ADC three levels ahead
----------------------------------------------------------------------

The flow SDC now gives the enables a functional port's budget (3.4 ns), trunk buffers stand
200 um apart and the tree builder keeps them off the macros. The partitions' clock pins arrive at
1.71 to 2.09 ns, so their registers see the clock near the top's mean of about 3.5 ns.

===============================  ==========  ==========
figure                           tree 1      tree 2
===============================  ==========  ==========
flow setup after repair (ns)     -13.751     -1.067
functional WNS (ns)              -1.639      -1.254
functional TNS (ns)              -57.7       -30.1
register clock latency (ns)      2.87-4.89   2.75-5.12
===============================  ==========  ==========

The failing paths were the ADC sample bus. The ADC's minimum clock-to-output is 0 ns, so its clock
must not lead the capture registers'. Clocked three levels ahead of the leaves it led them by
0.3 ns, and hold repair put two or three 1 ns delay cells on each sample bit. Clocked behind the
capture leaf (tree 3) it lagged the gain registers by 0.86 ns, and the gain code then took the
delay cells (-1.109 ns). Without its delay cells the sample path missed hold by only 0.06 ns at
the slow corner and 0.14 ns at the fast one.

Tree 4 takes the ADC clock from the branch of the leaf with the most sample registers, beside
that leaf's buffer, clocks the core reset register four levels ahead of the leaves, keeps only
hold checks on the scan enables in the flow (shift mode times their setup in sign-off), and
leaves the 1 ns delay cell out of hold repair.

===============================  ==========  ==========
figure                           tree 3      tree 4
===============================  ==========  ==========
flow setup after repair (ns)     -0.226      -0.231
functional WNS (ns)              -1.218      -1.207
functional TNS (ns)              -91.8       -35.2
reset recovery, worst (ns)       -1.218      -0.501
hold at the fast corner (ns)     met         -0.107
===============================  ==========  ==========

The reset recovery paths gained 0.7 ns. The sample paths did not: the sample registers sit on two
leaves 0.5 ns apart, and those on the later leaf (``smp_valid``, ``smp_i[3:2]``) still took hold
cells. The flow reads these paths about 1 ns better than a single-corner session with the
functional SDC, and that difference is not yet explained.

Global route of tree 4 (flow variant ``base``): 0 overflow on every layer, usage Metal2 41.6%,
Metal3 39.2%, Metal4 23.7%, Metal5 16.3%, TopMetal1 5.6%, 3.85 m of wire on 35,014 nets. 757
antenna diodes stand beside the partitions' inputs and the gates that their outputs drive.

The global-route stage then stopped. Its setup repair left -0.395 ns (TNS -28.5 ns, 85 endpoints,
mostly sample-buffer read data), and its hold repair placed 414 endpoints' buffers itself and
could not legalize 16 of them within its own reach of 500 sites and 100 rows (DPL-0036): 13 in
the sample buffer's pin channels, 3 in peak selection, 1 in the register file. The fence
wrapper does not take part there, since the hold repair legalizes inside ``repair_timing``. No
detailed route has been run on the top.

A trial of the stage with ``SKIP_INCREMENTAL_REPAIR=1`` on the command line still ran antenna
repair, whose diodes could not be legalized either: 55 of them (DPL-0036). Both failures point at
the same cause, no free sites within reach in the sample buffer's pin channels, which the
placement left full. The next placement must leave room there.

Still open: 465 registers sit in the tree's late tail (4.25 to 5.12 ns), mostly between the
sample buffers in the centre column, where trunk buffers were legalized up to 950 um from their
loads.

Tree 5: fences dropped before the tree
--------------------------------------

Read on tree 4 at the fast corner: a scan path inside the DFT engine (``acc_im[1]`` to
``product_last``) had 1.1 ns of skew between neighbouring registers, and hold repair put eight
delay cells on ``acc_im[1]``'s output, which its functional path shares (-0.52 ns at the slow
corner). The leaf buffer of the later register took 0.62 ns. Measured by
``build/melaka_acq/debug/clkdist.tcl`` (a debug script, not committed), 176 of the tree's 1,530
buffers stood over 100 um from the centre of their loads, up to 1.5 mm. The tree builder had put
them near their loads; the legalizer then found them outside the fences that they sat in and
moved them to the nearest unfenced rows, at the edges of the sample-buffer column and the feed
fences.

The same tree, built again from the same placement and legalized with the fences removed, gave
register clock latencies of 3.135 to 3.709 ns (5th to 95th percentile, slow corner, placement
parasitics, before the macro and capture clocks are attached). Moving every buffer to the centre
of its loads instead (tried as ``clock_place.tcl``, not kept) widened that to 3.479 to 4.543 ns,
since the tree builder had balanced its own routes.

Tree 5 therefore removes the fences at the start of the tree stage (they have done their work in
global placement) and makes two more changes:

- The ADC and its 15 sample and gain registers leave the tree before it is built and then hang on
  two leaf buffers side by side on one branch next to them: the ADC clock and seven sample
  registers on the first, the other two sample registers and the six gain registers on the
  second, within the fanout limit of 8.
- At global route of tree 4, the worst setup path ran from the top sample buffer's read data
  (6.8 ns from its clock at the slow corner) to read registers behind its port's clock gate, whose
  branch the tree builder had made about 1 ns earlier than the register leaves. Each sample
  buffer now takes a buffer on the net that clocks its own read gate.

Single-corner functional check (``build/melaka_acq/debug/cts_check.tcl``: functional SDC, one
corner loaded, placement parasitics) on the tree-stage database of flow variant ``capture``, whose
inputs equal those of ``base``:

===============================  ==========  ==========
figure                           tree 4      tree 5
===============================  ==========  ==========
flow setup after repair (ns)     -0.231      +0.140
functional WNS, slow (ns)        -1.207      -0.083
functional TNS, slow (ns)        -35.2       -0.083
reset recovery, worst (ns)       -0.501      +0.06
hold at the fast corner (ns)     -0.107      -0.025
===============================  ==========  ==========

The one slow endpoint is a channelizer history register (``g_line[12]``); the fast hold misses are
two output ports, ``res_data[18]`` and ``res_data[16]`` (-0.03 and -0.01 ns). Global route of tree 5 in variant ``capture``: 0 overflow,
Metal2 43.4%, Metal3 40.7%, 3.75 m of wire, and its repair ended at +0.027 ns of flow setup.
