.. ----------------------------------------------------------------------------
.. route_hier.rst : routed partitions, top and merged GDS
.. ----------------------------------------------------------------------------

=====================================
Routed partitions, top and merged GDS
=====================================

1. Runs
=======

Each level went from synthesis to GDS with the fixes of ``route_first.rst``:
SLVT clock gates, a tree buffer of its own for each memory, port buffers on
outputs driven by logic, and a second detailed routing pass. The partitions'
views (LEF, GDS and one Liberty model for each corner) were then written from
their routed databases, and the top was built on them with the partitions as
hardened blocks. KLayout merged the partitions' GDS into the top's.

Three rounds are recorded. In route-2 the partitions were signed off (timing
and layout). In route-3 the top was signed off on the route-2 ingest and a
newer slice. Route-4 (the slice) and route-5 (the ingest, then the top on
both) rebuilt every level on the RTL of commit "Slice: fill sequence gaps
in the background, keep feed_ready high", with the M5 supply straps at half
the pitch and a 20% slew and load margin at global routing. From route-2 on
the ingest's tables stood on the M5 tracks, as ``macros.tcl`` now places
them. The strap pitch was run from a copy of ``pdn_partition.tcl``, which
does not have it yet. A rebuild of both partitions into an empty build
folder, with the scripts as they stand and that copy, gave the same final
DEF files byte for byte, and so did a rebuild of the top on them.

2. Sign-off of route-2 and route-3
==================================

The following table gives the figures of ``signoff run ... --only
timing,layout``. Setup is the worst over both modes at the slow corner and
hold the worst at the fast corner. The top is timed with the partitions'
Liberty views, not flat.

==========================  ============  ============  ============
Figure                      emux_slice    emux_ingest   emux
==========================  ============  ============  ============
Setup slack, func SS        +35.5 ps      +36.2 ps      +33.1 ps
Hold slack, func SS         +29.9 ps      +28.6 ps      +49.0 ps
Hold slack, func FF         +11.2 ps      +9.4 ps       +14.4 ps
Setup slack, shift SS       +9035.5 ps    +9036.2 ps    +340.9 ps
TNS                         0             0             0
Router markers              0             0             0
Clock latency               254 ps        206 ps        488 ps
Clock skew, port skew       29 ps, 16 ps  53 ps, 18 ps  35 ps, 16 ps
Clock slew                  27.6 ps       37.0 ps       27.1 ps
Power (workload)            29.9 mW       37.6 mW       not run
IR drop (limit)             0.32% (0.8)   0.92% (0.8)   not run
==========================  ============  ============  ============

Every check of the two groups passed at the slice, apart from rows of
``signoff/pending`` under which nothing fails any more. The ingest failed
two items::

    fail drop/VDD: 0.91871 % (at most 0.8), 6.43 mV at memory_clock7703 (122.256, 43.47)
    fail slew/func/SS: 1 pins over; worst hold16366/A 0.3583 ns (at most 0.32)

The drop sits beside the tables, where the M1 and M2 rails run 5.184 um
between M5 straps. At half that pitch the flow's own analysis of the same
netlist fell from 7.05 to 3.87 mV, and the slice's from 3.84 to 2.04 mV,
both still routing clean. The slew belongs to a hold buffer whose input met
the limit at global routing and read 358 ps after extraction, so repair at
global routing now aims 20% inside the slew and load limits.

At the top, power and ir did not run::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The top's limits give a power for both memories, which lie inside the
partitions and are no macros of the top's layout. That needs a decision on
the limits, not a layout change.

3. Route-4 and route-5
======================

The following table gives the flow's own figures of the last round (setup
at the slow corner and hold at the fast corner, with the SPEF read for each
corner, and the drop at the slow corner's power).

===========  ==========  ==========  ==========  ==========  ========  =======
Level        WNS at GRT  WNS final   Hold final  Overflow    Markers   Drop
===========  ==========  ==========  ==========  ==========  ========  =======
emux_slice   +18.9 ps    +30.4 ps    +9.6 ps     188         0         2.58 mV
emux_ingest  +3.7 ps     +17.7 ps    +4.6 ps     928         0         4.48 mV
emux         -70.9 ps    -13.3 ps    +14.2 ps    506         0         5.21 mV
===========  ==========  ==========  ==========  ==========  ========  =======

The overflow is counted against the router's derated capacity, and every
edge over it still had free tracks. The top's setup misses are all paths
from ``scan_en`` to the SE pins of the ``apb_clk`` flip-flops::

    scan_en (input port clocked by clk) -> u_apb.xfer_wdata[21]$_DFF_P_/SE   -139.71 (first top build, GRT)

In the flow mode the crossing bound of one core period applies to them,
counted from the top's mean clock arrival of about 500 ps, so they cannot
meet it. Neither sign-off mode has them, because both hold ``scan_en`` by
case analysis. In the first top build the top's registers were clocked 456
to 468 ps after the clock pin and the partitions' clock pins 209 to 220 ps
after it, so that the top balances against the 225 to 290 ps inside the
partitions.

4. Sign-off of route-4 and route-5
==================================

The following table compares the sign-off figures (timing and layout
groups) of the last round with those of route-2 and route-3.

==========================  ===============  ===============  ===============
Figure                      emux_slice       emux_ingest      emux
==========================  ===============  ===============  ===============
Setup slack, func SS        +35.5 / +39.7    +36.2 / +41.7    +33.1 / +108.0
Hold slack, func FF         +11.2 / +9.6     +9.4 / +5.3      +14.4 / +13.3
Router markers              0 / 0            0 / 0            0 / 0
Clock skew, port skew       29, 16 / 34, 21  53, 18 / 42, 29  35, 16 / 52, 35
Clock slew                  27.6 / 33.3      37.0 / 43.0      27.1 / 27.9
Power (workload)            29.9 / 31.3 mW   37.6 / 37.6 mW   not run
IR drop (limit)             0.32 / 0.31%     0.92 / 0.45%     not run
Failing items               none / none      2 / none         2 / 2
==========================  ===============  ===============  ===============

Slacks, skews and slews are in ps. The top's two failing items are power
and ir, which did not run (section 2). Apart from these, and the rows of
``signoff/pending`` under which nothing fails any more, every check of the
two groups passed at every level in the last round.

5. Not checked
==============

Only the timing and layout groups were run. DRC and LVS of the GDS, the
netlist checks (equivalence, structure, crossings), the bench on the final
netlists and flat timing across the levels were not run. Hold inside a
partition may read a few picoseconds worse when timed flat, which the
ingest's +5.3 ps would barely absorb. Without the halved strap pitch in
``pdn_partition.tcl`` the ingest fails ir again (0.92% in route-2).
