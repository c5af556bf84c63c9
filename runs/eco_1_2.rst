.. ----------------------------------------------------------------------------
.. eco_1_2.rst : the AIS ECO on release 1.1's routed slice and top
.. ----------------------------------------------------------------------------

==========================
ECO of release 1.2 (AIS)
==========================

1. Stage
========

The maintenance signal of revision 1.2 (specification, section 4.5) was
made as a functional ECO on release 1.1's routed databases. The patch
``eco/ais.patch`` changes ``slice_regs``, ``slice_out``, ``emux_slice`` and
``emux_cfgx``, the bench and the reference model; ``make`` applies it to
``build/eco/src``. The stage of the levels ``emux_slice_ais`` and
``emux_ais`` runs in the following steps, each writing a database.

============================  ===================================================================
Step                          What it does
============================  ===================================================================
synthesis                     the patched RTL with release 1.1's settings (``1_2_yosys.v``)
points                        the equivalence checker on release 1.1's synthesis against the
                              patched one, registers paired by name: the registers whose next
                              state differs and those without a partner (``eco/points.txt``)
edits                         their fan-in cones, back to registers, macros and ports, from the
                              patched synthesis, as Tcl lists (``eco/edits.tcl``)
``7_1_eco_netlist``           new flip-flops as scan twins on a sibling's clock and scan enable,
                              stitched ahead of the sibling in its chain; cone gates copied;
                              D pins moved; gates that no longer reach a pin or port swept
``7_2_eco_place``             new cells at the mean of their placed neighbours, legalized with
                              every other cell locked; slew, load and setup repair on the new
                              cells and the nets they touch, every other cell and net held
``7_3_eco_route``             incremental global route of the touched nets, detailed route, fill
``7_4_eco_repair``            timing on the extracted layout; a path under 5 ps of setup or 2 ps
                              of hold slack gets a repair of its own cells and a reroute
``6_final``                   the flow's final report, GDS and views
============================  ===================================================================

Run without a patch, the last step alone is the flow's fix for a last
violation on a routed database. Each ECO'd level has its own sign-off
configuration with release 1.1's limits, goals set from the patch's
synthesized size before the run, and a frozen table written by
``make eco-frozen`` from the stage's own record of the cells it swept, took
out or moved.

2. Development runs
===================

The stage was brought up on signoff-7's databases (release 1.1's layouts) in
five runs, whose in-session figures are given in the following table.

==========  =====================================  ==============  ===========================================
Run         Change                                 Setup (slice)   Outcome
==========  =====================================  ==============  ===========================================
eco-dev-1   cones copied, no repair before route   -394.4 ps       synthesis leaves fan-out unbuffered:
                                                                   ``u_out.asm_overhead`` drove 47 loads and
                                                                   a copied inverter 68; a repair over the
                                                                   whole routed slice then changed 4,449 cells
eco-dev-2   slew and load repair of the new nets,  -189.8 ps       ``out_data`` met; ``cfg_rdata[8]`` missed
            setup repair of failing paths only                     from ``rst_n`` (input budget 450 ps)
                                                                   through the copied read decode, -153.3 ps
                                                                   after its repair
eco-dev-3   setup repair may move new cells, old   +9.3 ps         sign-off SS +18.7 ps; the frozen check
            ones locked, logic rebuilt                             failed on two resized cells listed as
                                                                   exceptions, though resizing in place is
                                                                   no change of placement
eco-dev-4   top: the same stage                    (top) +83.2 ps  the slew repair resized 18 start cells and
                                                                   buffered 20 old nets that meet sign-off
                                                                   (estimates at placement, nets into the
                                                                   partitions)
eco-dev-5   every cell and net that the patch      +36.9 ps        sign-off SS +48.5 ps, FF hold +9.2 ps; no
            does not touch held during repairs                     start cell resized or moved at either
                                                                   level (top +87.9 and +4.2 ps)
==========  =====================================  ==============  ===========================================

The stage of eco-dev-5 is the one committed. Its record lists only the cells
that it swept, took out or moved, and the new flip-flops for the clock tree.

3. Closing run
==============

The ECO ran inside the closing run signoff-8 (``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit aaa4fbe, empty build), on
release 1.1's databases that the same run had just rebuilt; they equal
signoff-7's DEF for DEF. The stage's log lines:

.. code-block:: text

   eco_points.py: 132 points, changed 130, added 2, removed 0, output 0, undecided 0
   eco_cones.py: 132 registers (2 new), 418 gates, 281 leaves
   [INFO FLW-0955] eco_layout.tcl: 2 flip-flops and 418 gates added, 0 ties, 287 cells and 301 nets swept
   [INFO FLW-0957] eco_layout.tcl: 1194 nets to route again
   [INFO FLW-0960] eco_repair.tcl: before setup 36.9 ps, hold 11.3 ps
   [INFO FLW-0961] eco_repair.tcl: no path misses its margin, the database passes unchanged
   eco_points.py: 3 points, changed 3, added 0, removed 0, output 0, undecided 0
   eco_cones.py: 3 registers (0 new), 42 gates, 20 leaves
   [INFO FLW-0955] eco_layout.tcl: 0 flip-flops and 42 gates added, 0 ties, 6 cells and 6 nets swept

The changed registers are the slice's ``out_data[0]`` to ``[127]``,
``cfg_rdata[0]`` and ``cfg_rdata[8]``, with ``force_ais`` and ``ais_active``
added, and the top's ``u_cfgx.link_state[0]``, ``xfer_done`` and
``xfer_error``. The frozen check's figures and the goals set before the run
are given in the following table.

==================  ================  ================  ====================================
Figure              emux_slice_ais    emux_ais          Goal (slice, top)
==================  ================  ================  ====================================
cells added         513               46                840, 88
cells removed       287               6                 420, 44
cells resized       0                 0                 50, 10
cells moved         0                 0                 0, 0
nets rerouted       1,329             87                2,520, 264
==================  ================  ================  ====================================

Kept in both: ports, pins, pin order, outline, placement and clock tree,
except the swept cells and, in the slice, the two new flip-flops.

Both ECO'd netlists are proved equal to their patched synthesis (equiv) and
match the patched RTL (rtl). In the slice 22 of 42,889 compare points, all of
``u_scatter.count_sum``, rest on 20,000 random cycles instead of a proof, as
24 of 42,883 did for release 1.1's slice in the same run. The new
flip-flops were stitched ahead of ``u_regs.request_write`` and
``u_out.fs_q``, both in the slice's chain 3 (3,514 to 3,516 flip-flops, the
others 3,513 to 3,514), and the scan flush of every chain passed, so the
chains were not rebalanced.

The slice's timing before and after is given in the following table (ps,
sign-off with extracted parasitics; shift setup is against the 10 ns shift
clock).

==========================  ===================  ===================
Check                       emux_slice (1.1)     emux_slice_ais
==========================  ===================  ===================
setup func SS, TT, FF       +54.5, +145.3,       +48.5, +144.6,
                            +169.9               +167.7
hold func SS, TT, FF        +28.5, +19.9, +9.7   +29.5, +20.6, +9.2
setup shift SS, FF          +9054.5, +9169.9     +9048.5, +9167.7
hold shift SS, FF           +28.5, +9.7          +29.5, +9.2
==========================  ===================  ===================

The slice's worst setup path at SS is now the carry of the ``UNDERRUNS``
counter from ``u_regs.underruns[0]`` (+48.5 ps), whose output also feeds the
copied read decode of ``cfg_rdata[0]``, and the next is the copied decode
from ``rst_n`` (input budget 450 ps) to ``u_regs.cfg_rdata[8]`` (+51.0 ps);
in release 1.1 it was the ``CELLS`` counter's carry (+54.5 ps). Its other figures moved
little: 76,435 placed cells (76,209), 11,596 um2 of cells (11,576), power
35.42 mW (35.33), drop 0.18% (0.18%), lines and branches covered 99.56% and
96.68% (99.55% and 96.57%), mutants 28 of 30 and 16 of 20 (the same).

The top's timing before and after is given in the following table (ps, on
the partitions' views: release 1.1's slice before, the ECO'd slice after).

==========================  ===================  ===================
Check                       emux (1.1)           emux_ais
==========================  ===================  ===================
setup func SS, TT, FF       +87.9, +200.3,       +87.9, +200.3,
                            +260.3               +260.6
hold func SS, TT, FF        +10.6, +9.0, +4.1    +10.7, +9.2, +4.2
setup shift SS, FF          +369.9, +625.6       +369.9, +625.9
hold shift SS, FF           +10.6, +4.1          +10.7, +4.2
==========================  ===================  ===================

The top's other figures: 11,069 placed cells (11,029), power 189.7 mW
(189.4), drop 1.02% and 0.61% (the same), lines and branches 99.22% and
97.16% (99.22% and 97.11%), mutants 29 of 30 and 17 of 20 (28 and 17). Flat
timing of the ECO'd design gave +47.8 ps of setup and +4.2 ps of hold
(signoff-7: +50.6 and +4.0), and the flat drop 0.61%
(``runs/signoff_8.rst``, section 3).

The picture shows the slice's copied cells alone, drawn from the routed DEF
of signoff-8 with the four memories for orientation (``make eco-image
LEVEL=emux_slice_ais``). They lie along the north edge by the output
register and the configuration registers; the read decode's copies reach
down to the middle of the slice. The ECO's repair buffers and the fill are
not drawn.

.. image:: ../doc/images/emux_slice_ais_eco.png
   :width: 300

4. What was not checked
=======================

The stage was run on this one patch. Its fix for a last violation without a
patch (the repair step alone) was run on both ECO'd levels, where it found
no path under its margins and passed the database on unchanged; it has not
repaired a real miss. The frozen tables list the swept cells by name, so a
patch that changes a different cone needs ``make eco-frozen`` and a review of
the table before its sign-off. The points of a patch come from the equivalence checker's
diagnosis of a difference, which the stage takes three times when points
stay undecided; a point still undecided would be left out and caught only by
the sign-off's equivalence check (it did not happen here).
