Partition placement
===================

The partition was placed from the flow's synthesis with scan flops swapped in at the floorplan and
two chains stitched after global placement (``make corr_tile-place``). The report is written by
``flow/lib/timing_report.tcl`` at the slow corner with the committed functional SDC, placement
parasitics and an ideal clock.

At 48 correlators the first placement missed by half a nanosecond::

    wns -0.547 ns, tns -2.601 ns

All worst paths started at a correlator group's ``first`` flag, which clears the 224 accumulator
bits of its group and so drives a deep buffer tree ahead of the 14-bit add. A setup repair after
detailed placement (``flow/corr_tile/resize.tcl``) sized that tree and brought the worst path to
+0.029 ns, with TNS 0.

At 40 correlators (the value set from trial synthesis) the partition core is 1,120.32 x 907.2 um
at 54%, and the same paths lead with more margin::

    worst slack 0.442 ns, total negative slack 0.000 ns
    0.442  u_corr_array/group[2].u_group/first -> u_corr_array/group[2].u_group/corr[7].sum_i[13]

==================  ===========  ===========
run                 WNS (ns)     TNS (ns)
==================  ===========  ===========
48, no repair       -0.547       -2.601
48, setup repair    +0.029       0
40, setup repair    +0.442       0
==================  ===========  ===========

Registering the ``first`` flag once per few correlators would remove this path altogether. It was
left as it is because the partition meets timing after routing (``corr_tile_route.rst``).

The picture ``corr_tile_place.png`` shows the placement at 48 correlators, with the two SRAMs on the
west side and the pin group at the south end of the east edge.
