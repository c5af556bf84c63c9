.. ----------------------------------------------------------------------------
.. spares_1_3.rst : spare cell islands of release 1.3
.. ----------------------------------------------------------------------------

==============================
Spare cells of release 1.3
==============================

1. Design
=========

Every level of release 1.3 carries islands of spare cells on a grid of at
most 50 um (design specification, section 9.4). An island holds 17 gates,
2 scan flip-flops and 3 tie cells, 2.77 um\ :sup:`2`. The islands are made by
``flow/scripts/spare_cells.tcl`` after the scan stitch in the hook after
global placement, and legalized with the rest by detailed placement. The
floorplan check holds their count, mix, ties, clocks, pitch and reach on the
placement (``make check``).

2. Runs
=======

The islands of each level in the working tree's layouts of commit e38739d
are given in the following table, with the floorplan check's figures.

======  =======  =======  ========================  =====================  ==========  =============
Level   Grid     Islands  Cells (gates, flops,      Area (um\ :sup:`2`)    Reach (um)  Neighbour (um)
                          ties)
======  =======  =======  ========================  =====================  ==========  =============
slice   3 x 5    17       289, 34, 51               47.1                   31.8        42.61
ingest  6 x 1    8        136, 16, 24               22.2                   34.1        49.20
top     13 x 6   54       918, 108, 162             149.6                  30.6        49.45
======  =======  =======  ========================  =====================  ==========  =============

The plan's measure of utilization with the spares counted is 53.3% at the
slice and 54.3% at the ingest, within one point of their targets. The slice's
and the ingest's figures are those of the closing run's build as well, whose
partition layouts have the same inputs.

3. The top's first rule
=======================

The first script kept a grid place at the top only where a top cell stood
within 35 um of it at global placement, since most of the top's core lies
over partitions. The top then had 46 islands, and its floorplan check
failed::

    FAIL  spares:reach   2 cells beyond 36.0 um of an island (worst 68.9)

The two cells are repair buffers in the channel between the ingest and
slice 3, placed after the spares: ``load_slew3410`` at (468.3, 144.9) um,
68.9 um from the nearest island, and ``rebuffer2715`` at (468.1, 179.7) um,
49.6 um from one. At global placement that channel held no top cell, so its
places had been dropped. The filter was taken out at the top, where every
place with a free spot outside the partitions is now kept (still one island
per half pitch). The same layout then passed with 54 islands and a reach of
30.6 um, and its flow report gave setup +138.4 ps and hold +28.1 and
+13.3 ps.

4. Not checked
==============

No metal-only change has been made on the spares. The change of 40 gates
and two flip-flops that section 9.4 sizes them for was worked through by the
review (design review, N1 to N7), not routed.
