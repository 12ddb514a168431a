Top-level placement
===================

The top was placed with the partitions as hardened blocks (their abstract and Liberty from the
routed partition), seven 512x64 SRAMs, the ADC macro and scan flops in from the floorplan stage.
Setup is read by ``make melaka_acq-place-timing`` at the slow corner with the committed functional
SDC, derates, uncertainty and ideal clocks.

First placement
---------------

With macros and pins as planned but no guidance for the standard cells, global placement pulled
the channelizer into the centre column and spread the sample path across the die. The capture
registers sat 0.70 to 0.77 mm from the ADC pins and the gain registers 1.85 to 3.72 mm away::

    wns -4.331 ns, tns -104.4 ns, 123 failing endpoints

Fences
------

``flow/melaka_acq/fences.tcl`` now puts each unit in an exclusive region found by hierarchical
name: the front end above the ADC, the channelizer east of it, the write path at the south end of
the column, each SRAM pair's read registers in its pin channel, the hub at mid height, feed
registers beside each partition's pin group, and the APB slave and result queue in the north-east.
The capture and gain registers are fixed in the first rows above the keep-out, and the lockup
latches under their ports. The sample path takes two fences, because the placer treats a fence as
one rectangle and otherwise spreads cells over the ADC. Each SRAM's pin edge sits 0.8 um past a
7.2 um global-route cell boundary, since a stack without this left zero capacity at one SRAM's
pins and stopped the router (GRT-0228).

The remaining misses were in four control units::

    -1.401  u_peak_select/push_slot[1] -> u_peak_select/push_data[59]   19 levels, 12 buffers
    -0.855  u_result_queue (read pointer mux)
    -0.680  u_scheduler (queue room from the result queue's count)
    -0.239  u_requant

A binary slot number selected one of 14 wide entries, so one flop drove a 10-level buffer tree.
The RTL now selects with one-hot registers, registers the selected entry before the threshold
product, uses one-hot queue pointers and registers the queue-room test.

Result
------

=================================  =============  ============  ========
run                                WNS (ns)       TNS (ns)      failing
=================================  =============  ============  ========
no fences                          -4.331         -104.4        123
fences                             -1.401         -39.9         74
fences, RTL timing fixes           -0.001         -0.004        6
=================================  =============  ============  ========

The six misses are recovery checks of ``u_peak_select`` registers on the core reset, which is
still buffered with ``sg13g2_buf_1`` before the clock tree and timing repair. The worst data path
has +0.248 ns (into ``u_tile1``), the capture registers +1.818 ns at 23 to 81 um from the
``SMP_*`` pins and the gain registers +2.355 ns at 34 to 63 um from ``GAIN``. Utilization as the
plan defines it is 52.4%, and the channels between partitions are 30 um.

Global route of the centre column (``make melaka_acq-groute``) found no overflow on any layer.
Signals crossing one SRAM row ranged from 202 to 496, against the review's estimate of 615 to 680
before the read bus was OR-chained. The congestion picture is ``melaka_acq_congestion.png``.

Not run on the top yet: scan stitching (the flow only swaps in scan flops), clock tree, routing.
The sample fence is 68% full, which is the routing risk of the floorplan.
