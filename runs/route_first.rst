.. ----------------------------------------------------------------------------
.. route_first.rst : first clock tree and routing of the partitions
.. ----------------------------------------------------------------------------

==============================================
First clock tree and routing of the partitions
==============================================

1. Run
======

Both partitions went from their placed databases through the clock tree,
global routing with its repair, detailed routing, fillers and extraction.
The tree was built from BUFx12f cells with clock wires estimated on M5. The
memory clock pins were taken off the clock net before the tree and joined to
the nearest leaf net of the register tree after it. The constraints were
read again once the tree stood, so the port budgets count from the mean
clock arrival, and setup and hold were repaired at both corners with a hold
margin of 15 ps. Figures are at the slow corner for setup and at the fast
corner for hold, with 5% derates.

2. Slice
========

The slice routed clean in its first detailed routing pass. Setup held
+6.1 ps at global routing and +32.7 ps after extraction, hold +11.6 ps at
the fast corner. A sign-off run of timing and layout on it found two real
faults and passed the rest::

    fail slew/func/TT: 90.073 ps (at most 60), u_fetch.head_phase[36]$_SDFF_PP0_/CLK; 25 of 12922 pins over
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

A memory clock pin loads 25 fF, as much as fifty flip-flops, and two banks
had joined one leaf (``clknet_leaf_30_clk``), whose 25 flip-flops then saw a
90 ps edge. The last stage of chain 3 drives ``scan_out[3]`` directly,
because its tie cell had no port buffer for the stitch to reuse.

3. Ingest
=========

The ingest missed by 51.8 ps at global routing (TNS -1203.7 ps) on two
kinds of path::

    feed0_ready -> u_steer.g_slice[0].u_queue.g_slot[2].u_gate.u_icg/ENA     -51.79
    u_steer.g_slice[0].u_queue.feed_data[68]$_DFF_P_ -> feed0_data[68]        -38.32

The clock gates of the queues sit two buffers below the root (71 ps), while
their registers are clocked at about 230 ps, so an enable that comes from
``feedN_ready`` loses that difference. The RVT gate that the wrapper names
adds 57 to 67 ps of setup. The feed outputs missed because the link
registers were clocked up to 50 ps after the mean, which the output budget
of 720 ps does not leave room for. Letting the tree builder spend skew on
purpose, bounding its clusters or copying the gates changed nothing or made
the miss worse (-44.5 ps).

Detailed routing then left 40 to 44 markers at the pins of the two tables
placed R0 (``u_table1``, ``u_table3``), M4 end-of-line and corner spacing
against the tables' own VDD and VSS rails 48 nm inside their edge, which a
second pass did not clear. The markers kept extraction from running.

4. Fixes
========

The following changes went into the flow's scripts:

* Every clock gate is set to the SLVT gate of the same drive before the
  tree (``cts_pre.tcl``), which takes 35 to 40 ps of setup.
* Each memory gets a BUFx12f of its own beside its pins, driven from the net
  above the nearest leaf buffer (``cts_post.tcl``), so no leaf carries a
  memory's load.
* Every output that is driven neither by a buffer nor by an inverter gets a
  BUFx4 at its pin (``cts_post.tcl``).
* A second detailed routing pass follows the first (``drt_post.tcl``).
* The tables are placed so that the M5 track nearest their pin row lies
  16 nm outside the pin edge (``macros.tcl``).

5. Before and after
===================

The following table gives the ingest at global routing and after detailed
routing, on the same placement.

=====================  =============  =============  ==================
Ingest                 WNS at GRT     TNS at GRT     Markers after DRT
=====================  =============  =============  ==================
First run              -51.8 ps       -1203.7 ps     not routed
SLVT gates             -8.5 ps        -51.1 ps       44
Own memory buffers     +0.2 ps        0              40
Tables on the tracks   -5.0 ps        -5.0 ps        6, then 0
=====================  =============  =============  ==================

The last row comes from a new synthesis and placement, so its small miss at
global routing is a different path; after extraction it holds +29.9 ps.

6. Not checked
==============

The slice's sign-off run covered timing and layout only (no DRC, LVS or
netlist checks). The ingest's variants were judged by the router's own
figures and were not signed off.
