Flat timing
===========

``make flat-timing`` reads the top's netlist with the partition's own netlist in each of its four
copies (``read_spef -path u_tileN``) in one ``sta`` session per mode and corner; no partition
timing view is loaded. The partition is extracted from its routed database with the kit's rules.
The top is not routed yet, so both runs below use estimated parasitics for the top and are not
sign-off figures.

=====================  ================================  ================================
mode, corner           placed top, ideal clocks          top after tree 3, propagated
=====================  ================================  ================================
func slow, setup (ns)  -1.473 (645 endpoints)            -1.446 (227)
func slow, hold (ns)   -0.355 (108)                      +0.051
func fast, setup (ns)  +2.041                            +0.639
func fast, hold (ns)   -0.177 (139)                      -0.044 (9)
shift slow, setup      +0.096                            -0.134 (5)
shift fast, hold       -0.177 (139)                      -0.044 (9)
=====================  ================================  ================================

On the placed top the ADC sample bus had 1.82 ns of setup slack at the slow corner (2.37 ns of
margin on the chip's 35% share), hold +0.06 ns at the fast corner, and the gain code missed hold
by up to 12 ps at the fast corner (hold is not repaired at placement). After the tree the sample
bits carried two 1 ns hold cells each and missed setup by 0.87 to 1.45 ns, as in the tree record.
Partition hold in the flat design was +0.050 ns against +0.070 ns from its own sign-off, on a path
that ends at a scan input.

``make flat-timing-faults`` refused a clock tightened to 6 ns, a missing partition SPEF and a
partition SPEF with 200 nets cut.

Found on the way: the partition SPEFs that ``flow/lib/views.tcl`` writes use 2 ohm vias, the value
that the flow's RC setup leaves in the database, where the technology LEF and sign-off use
20 ohm, so the partition's timing views are slightly optimistic. The flow's ``6_final.v`` leaves
out the 131 antenna cells that the SPEF still loads, so the script writes its own netlist from the
database.

Routed top, first repair round
------------------------------

``make flat-timing`` in ``make signoff``, on the top of flow variant ``eco`` with its own
extraction and the routed partition in each copy:

===========  ==================  ==================
mode         slow corner         fast corner
===========  ==================  ==================
func setup   -0.617 (44)         +1.854
func hold    -0.274 (21)         -0.232 (141)
shift setup  +1.022              +5.870
shift hold   -0.274 (21)         -0.232 (141)
===========  ==================  ==================

The ADC sample bus had +1.426 to +1.850 ns of setup at the slow corner (1.981 to 2.405 ns of
margin on the chip's 35% share) and +0.052 to +0.157 ns of hold at the fast corner; the gain code
+1.925 to +1.949 ns and +0.078 to +0.086 ns. The worst path across a partition boundary was the
core reset into ``u_tile1`` (-0.096 ns, slow setup) and ``u_tile0``'s sample address into the read
server (-0.030 ns, fast hold). Partition hold inside the flat design was +0.052 ns against
+0.070 ns from its own sign-off.

The partition's views are now written from the same extraction as sign-off's (technology LEF via
resistance, ``flow/lib/extract.tcl``), which settles the weakness noted above.

Routed top, second and third repair rounds
------------------------------------------

``make flat-timing`` in ``make signoff`` on flow variants ``eco2`` and ``eco3`` (worst slack in
ns, failing endpoints in brackets):

===========  ==================  ==================  ==================  ==================
mode         eco2 slow           eco2 fast           eco3 slow           eco3 fast
===========  ==================  ==================  ==================  ==================
func setup   -0.249 (27)         +1.855              -0.202 (5)          +1.755
func hold    +0.068              -0.082 (16)         +0.092              -0.021 (4)
shift setup  +0.664              +5.756              +0.972              +5.852
shift hold   +0.068              -0.082 (16)         +0.092              -0.021 (4)
===========  ==================  ==================  ==================  ==================

On ``eco2`` the worst setup path was the core reset into ``u_tile1``'s own reset tree (-0.249 ns,
a recovery check): the top's reset tree of ``buf_1`` and ``buf_2`` cells took 4.1 ns to reach the
partition pin. The third round made those cells ``buf_4``; on ``eco3`` the worst reset path into a
partition has +0.644 ns, and the worst setup path is the sample buffer's bit-mask path that
sign-off also reports (-0.202 ns here, -0.125 ns in sign-off). The worst hold path on ``eco3`` is
the peak selector's completion flag into a push-select scan input, as in sign-off.

ADC paths on ``eco3``: the sample bus has +1.161 to +1.437 ns of setup at the slow corner (1.716 to
1.992 ns of margin on the chip's 35% share) and +0.152 to +0.317 ns of hold at the fast corner; the
gain code +1.272 to +1.332 ns and +0.306 to +0.323 ns. On ``eco2`` the sample bus had +1.420 to
+1.849 ns and +0.052 to +0.163 ns, the gain code +1.925 to +1.952 ns and +0.082 to +0.091 ns. The
third round moved 11 clock buffers, ``clkbuf_1_0_0_clk`` near the root of ``clk`` among them; which move
shifted these paths was not traced. Partition hold inside the
flat design stays +0.052 ns against +0.070 ns from its own sign-off.

Flat timing against sign-off: the cell library revision
-------------------------------------------------------

Flat timing of run 3b read the worst ``func`` setup path at the slow corner
(``u_sample_buffer/u_capture_ctrl/write_index[1]`` to ``u_port0/sram_enable[14]``) at +0.058 ns;
sign-off's report has the same path at +0.1225 ns. Six own sessions on the run 3b top (the
partition as its slow timing view, ``constraints/melaka_acq_func.sdc``, sign-off's slow SPEF of
run 3b unless named) separated the causes:

=================================================================  =================
session                                                            slack (ns)
=================================================================  =================
``sta``, kit's cell Liberty, SPEF read before the SDC              +0.0580
``sta``, kit's cell Liberty, SPEF read after the SDC               +0.0580
``sta``, kit's cell Liberty, flat timing's own extraction          +0.0580
``sta``, kit's cell Liberty, netlist without the antenna cells     +0.0580
``openroad`` on the routed database, kit's cell Liberty            +0.0580
``sta``, flow platform's cell and SRAM Liberty                     +0.1225
=================================================================  =================

The cause is the Liberty revision. Flat timing reads the cell library from the kit
(``libs.ref/sg13g2_stdcell``, revision 0.1.4 of 4 Nov 2025); the flow reads the flow platform's
copy (revision 0.1.3 of 13 Jun 2025), and with that copy the own session gives sign-off's slack
to the last digit. The kit's revision gives input pins a capacitance range (``sg13g2_buf_1``'s
``A``: 1.96 to 2.29 fF, against 2.15 to 2.15 fF); with it the path's nets read 0.6 to 2.6 fF
more load, which fits setup analysis taking the range's upper end, and the path is 64 ps longer, most of it in slow-slewing ``sg13g2_buf_1`` and ``sg13g2_nor4_1`` stages. Flat
hold reads lower too: +0.038 ns inside a partition copy at the fast corner, where the
partition's own sign-off reads +0.057 ns (not compared path by path). The extraction, the order of
SPEF and SDC and the antenna cells change nothing here. Which file sign-off reads was not looked
up; the equal slack is the evidence. Flat timing stays on the kit's revision, so that the design
is shown to meet setup and hold with both: +0.058 ns setup and +0.038 ns hold there, +0.1225 ns
and +0.0879 ns in sign-off.

The sessions ran by hand (OpenSTA 3.1.0 and OpenROAD 26Q2); each read the libraries of one
corner, the netlist, ``set ::clock_tree_built 1``, the SDC with ``set_propagated_clock
[all_clocks]`` and the SPEF (in the order the table names, else SDC first), and reported ``report_checks -to`` the endpoint's D pin.
