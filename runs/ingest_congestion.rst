.. ----------------------------------------------------------------------------
.. ingest_congestion.rst : the ingest's first global route overflow
.. ----------------------------------------------------------------------------

==================================
Ingest global route overflow
==================================

1. Run
======

The ingest's global route of the closing run signoff-7 (commit 4e09b63, the
same layout as release 1.1) ended with 5,781 tracks of overflow against the
derated capacity, which detailed routing cleared with no violation. Its
congestion report (``reports/.../congestion.rpt`` of stage ``5_1_grt``) was
read once, marker by marker, and the same placement (``4_cts.odb``) was
routed again at full capacity with ``make grt-capacity GRT_ADJUSTMENT=0``.

2. Where the overflow lies
==========================

The overflow by layer and by place is given in the following table, from the
3,824 markers of the report.

=======================================  =============================================
Measure                                  Overflow (tracks)
=======================================  =============================================
horizontal layers M2, M4, M6             1,064, 1,295, 3,415 (5,774 in all)
vertical layers M3, M5                   4, 3
x = 100 to 125 um                        948
x = 125 to 150 um                        2,785
x = 150 to 175 um                        1,984
x = 175 to 200 um                        64
elsewhere in x (0 to 100, 200 to 295)    0
y = 0 to 10 um (south edge)              1,513
y = 40 to 52 um (north edge)             2,192
y = 10 to 40 um                          2,076
=======================================  =============================================

Every overflowing edge still had free tracks (GRT-9010), and the tightest
tile, at (150.5, 43.3) um, was at 113% of what detailed routing can fill. The
nets named most often in the markers are the feeds to slices 1 and 2
(``feed1_data``, ``feed2_data``) and internal nets of the queues and the
lookup.

3. Cause
========

The four flow tables stand in one row in the middle of the ingest, from
x = 119 to 186 um and y = 9.2 um up, so that the fabric bus on the north
edge, the lookup and the feeds to slices 1 and 2 on the south edge (x = 74 to
124 and 171 to 221 um) all meet there. Horizontal wires that cross the
middle of the 51.84 um tall partition pass in the strips above and below the
tables on M2 and M4, or over them on M6, and the platform's derating takes a
quarter to a third of those tracks away. The overflow is therefore the demand
of the feeds to the middle slices against the derated horizontal capacity in
a partition as short as the plan makes it.

At full capacity the same placement routes globally with no overflow (17,774
tracks on the first routes, 3 after the second extra iteration and none in
the final report, with M2, M4 and M6 at 23%, 40% and 42% use), and detailed
routing of signoff-7 and of release 1.1 ended with no violation. The lines
of that run:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 17774 tracks on 7223 gcell edges, 7223 edges short of tracks.
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 3 edges short of tracks.
   Total          2314330        652572           28.20%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (153.9, 16.0) (156.2, 18.2) um: 122% of what detailed routing can fill; 8.7% of the die is above 100%.

4. Outcome
==========

The overflow is a property of the derated estimate in the middle of the
ingest, not a planning fault: the layout routes at full capacity, detailed
routing is clean and the ingest's timing is met. The plan stays as it is.
Moving the tables apart, or raising the ingest, would trade it against the
channels and the die size that release 1.1 set (specification, section 9).
