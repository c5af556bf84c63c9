.. ----------------------------------------------------------------------------
.. synth_first.rst : first synthesis of every level
.. ----------------------------------------------------------------------------

=============================
First synthesis of each level
=============================

1. Run
======

Each level was synthesized once from its RTL at the slow corner (SS, 0.63 V,
100 C) and 1.0 GHz, with LVT, SLVT and RVT cells allowed, DFFHQx4 barred and
registers kept by name. The top read the partitions as black boxes, without
views. The figures are the synthesis tool's own estimate of the layout.

2. Cells
========

The following table compares the counts with the plan. Area includes the
macros (four banks of 1404.5 um2 in the slice, four tables of 280.9 um2 in
the ingest).

===========  ==========  ========  ===========  ============  ==============
Level        Plan        Cells     Registers    Area (um2)    Setup (est.)
===========  ==========  ========  ===========  ============  ==============
emux_slice   24,000      56,404    12,786       14,016.9      +2 ps
emux_ingest  20,000      32,740    13,061        7,132.9      -1287 ps
emux (own)   10,000       5,093     2,120          816.4      +5 ps
===========  ==========  ========  ===========  ============  ==============

The slice is 2.4 times the plan, mostly through its registers (12,786 against
about 9,000 planned), and the ingest 1.6 times, through its cell queues. The
slice is also above the 48,000 cells named in its limits. The top is half the
plan.

The ingest misses by 1287 ps on the payload CRC::

    Note: [FLOW-046] the latest path runs from u_rx.cell_data[70]$_DFF_P_/QN
    to u_crc.payload_terms[15]$_DFF_P_/D

The path is a chain of about 80 XOR2 and XNOR2 gates (2230 ps). A CRC over 56
bytes in two cycles needs each CRC bit written as a flat parity of fixed
input bits; the byte-serial form is not rebuilt into a tree.

3. Floorplan that followed
==========================

``flow/floorplan.py`` sized the partitions from these netlists, with the
scan flip-flops' extra area added (0.073 um2 each), and arranged them in a
die of about 2:1. The following table gives the result (``flow/floorplan.mk``).

=============================  =====================  ==============
Item                           Size (um)              Utilization
=============================  =====================  ==============
Slice                          138.240 x 213.840      52.8%
Ingest                         281.664 x 58.320       53.7%
Die                            596.160 x 304.560      aspect 1.96
Channel beside the ingest      10.368
Channel between slices 1, 2    5.184
Channel below the ingest       10.800
North strip                    12.960
=============================  =====================  ==============

4. Not checked
==============

The synthesized netlists were not proved equal to the RTL in this run.
