.. ----------------------------------------------------------------------------
.. place_repair.rst : setup repair at placement, every level
.. ----------------------------------------------------------------------------

================================
Setup repair at placement
================================

1. Cause and fix
================

In the first placement no level was repaired for setup, because the stock
flow leaves that to the clock tree stage. The slice ended 58.5 ps short on
its FIFO address arithmetic and the top 85 ps short on ``scan_en`` and on a
weakly driven partition reset (``place_first.rst``).

``flow/scripts/place_repair.tcl`` now runs ``repair_timing -setup`` on the
resized placement, with ideal clocks, before detailed placement legalizes the
result. Hold is left for the clock tree.

2. Before and after
===================

The following table compares the two runs on the same netlists (slow
corner, 5% derates, 30 ps uncertainty, ideal clocks). The ingest still had
its byte-serial payload CRC in both.

===========  ==============  ==============  ==============  ==============
Level        WNS before      WNS after       TNS before      TNS after
===========  ==============  ==============  ==============  ==============
emux_slice   -58.5 ps        +28.6 ps        -12,479.6 ps    0
emux_ingest  -1255.5 ps      -1188.1 ps      -104,238.3 ps   -108,811.8 ps
emux         -85.0 ps        +80.3 ps        -260.9 ps       0
===========  ==============  ==============  ==============  ==============

Repair also took area back: the slice went from 15,692 to 15,479 um2 and its
SLVT share from 11.4% to 16.0%, within the 28% limit.

3. Current state
================

The ingest's RTL then changed to a flat CRC (29,525 cells, met by the
synthesis estimate) and the constraints were revised. The following table
gives the placement of every level on that RTL, which is the current one.
The top's area includes the partitions.

===========  ========  ============  ===========  =========  =======  ======
Level        Cells     Area (um2)    Utilization  WNS (ps)   TNS      SLVT
===========  ========  ============  ===========  =========  =======  ======
emux_slice   67,983    15,478.9      54.3%        +28.6      0        16.0%
emux_ingest  37,043     7,969.9      52.8%        +27.3      0        7.5%
emux         20,186    136,257.3     76.4%        +46.5      0        2.5%
===========  ========  ============  ===========  =========  =======  ======

4. What limits each level
=========================

The slice is limited by the FIFO's fill and offset counters and the bank row
address, all near 30 ps::

    u_fifo.fill_words[76]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  941.80  913.19   28.61 (MET)
    u_fifo.wr_offset[19]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  928.01  896.94   31.07 (MET)

The ingest is limited by the feed outputs to slices 0 and 3, whose queue
registers must reach the west and east edges within the 250 ps that the feed
budget leaves inside the ingest::

    feed3_data[4] (output)                250.00  222.70   27.30 (MET)
    feed0_data[64] (output)               250.00  220.82   29.18 (MET)

The top is limited by the 32-bit event counters of the frame timing and by
``scan_en`` to the slices, which the flow's constraints time at 1 GHz::

    u_timing.pulses_missing[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  937.01  890.54   46.48 (MET)
    u_slice0/scan_en (emux_slice)         607.02  527.89   79.14 (MET)

5. Checks
=========

``make check`` passed at every level: outline, utilization between 2 points
under and 4 over its target, keep-outs, pin sides and layers, macro orientation
and tracks, partition arrangement, scan chains (four per partition, 20 and 21
on ``clk`` and 22 on ``apb_clk`` at the top, none ending on a synchronizer's
first stage), and the north-edge pin order (1038 pins). The global placement
checks found no unmatched constraint, illegal macro or loose supply at any
level. At the top they found two unconstrained endpoints, the first stages of
the reset synchronizers, whose ports have a delay bound but no input delay;
that is open.

The global placement netlist of each level, scan stitched, was proved equal
to its RTL with ``scan_en`` held at 0, in mode replace from a reset: the
slice in 35 s, the ingest in 82 s and the top in 53 s, the top with the
partitions compared at their pins. The first try on the slice, without the
reset and with the RTL's unknown values not left open, gave no answer after
16 minutes.

6. Not checked
==============

Hold was not repaired (ideal clocks), and nothing is routed, so there are no
overflow or DRC figures. Between the second and third runs the top briefly
used the ingest's views from the first run; its figure of +80.3 ps comes
from that run.
