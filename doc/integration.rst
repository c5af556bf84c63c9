.. ----------------------------------------------------------------------------
.. integration.rst : datasheet of the routed block for the integrator
.. ----------------------------------------------------------------------------

==================================
Temuka-EMUX integration datasheet
==================================

Temuka-EMUX (``emux``) is the 400G ODU4 egress remultiplexer of an OTN switch,
delivered as a hard block in ASAP7. It takes 64-byte low-order ODU cells from
the switch fabric on its north edge, one per cycle of ``clk`` at 1.0 GHz, and
sends four ODU4 lanes of 16 bytes per cycle on the same edge. It is configured
through an APB3 slave on ``apb_clk``. Inside, the top holds the frame timing,
the APB slave and the output retiming, around one ingest partition
(``emux_ingest``) and four instances of the slice partition (``emux_slice``)
with 20 SRAM macros.

Ports, registers and cell and lane formats are specified in the Temuka-EMUX
interface specification, and the design in the Temuka-EMUX design
specification. This datasheet gives what the integrator and the neighbor need
on top of them. Every measured figure names the run that made it. The figures
come from the run named in section 9, which also tells how they are renewed.


1. Deliverables
===============

``make handoff`` builds the folder ``build/handoff/`` from the routed
layouts of the three levels and from their sign-off runs. It needs ``make
final views`` and the sign-off run of every level (``build/signoff``, or the
folder named by ``FLAT_SIGNOFF``), and starts neither. It fails if a level's
sign-off run read another routed DEF than the build holds. It took 1 minute
53 seconds on the build of run signoff-11. The folder holds the files of the
following table and a manifest (``MANIFEST.txt``) with the size and SHA-256
of each, the source commit and whether the top's sign-off run judged the
GDS.

=====================================  ===========================================================
File                                   Contents
=====================================  ===========================================================
``emux.gds``                           assembled layout, the partitions' GDS merged in, as judged
                                       for DRC and LVS by the top's sign-off run
``emux.lef``                           abstract: outline, signal pins, supply pins, obstructions
``emux_slow.lib``, ``_typical``,       timing model at SS, TT and FF, each written from the flat
``_fast``                              layout in a session that loads that corner only
``netlist/<level>.v``                  routed netlist of ``emux``, ``emux_slice``, ``emux_ingest``,
                                       as exported by the level's sign-off run
``spef/<level>_<corner>.spef``         parasitics of each level and corner, from the level's
                                       sign-off run
``sdc/<level>_<mode>.sdc``             constraints of each level in ``func`` and ``shift``
``north_pins.txt``                     the neighbor's pin list (section 2)
=====================================  ===========================================================

The top's sign-off judged the GDS for DRC on a sample of 391 of its 1,953
windows of 10 um, and for LVS by tracing its metal and vias to every cell's
pin, since the kit has no LVS deck (run signoff-11).
The memory macros are empty cells in the GDS, because the kit's
``fakeram_256x128`` and ``fakeregfile_128x64`` have an abstract only. Each
level's SPEF is the sign-off's extraction at that corner, and the timing
models were written from these files. The kit has one set of extraction
rules, so the three SPEF files of a level are the same. The
constraints are written on the routed layout, so each port budget
names the register clock pin that stands for the mean clock arrival of
section 3.2.

Two checks hold the views to the layout. ``make model-check`` compares the
timing model with flat timing (section 3.4) and ``make abstract-check``
compares the LEF's north edge with the routed DEF and with the pin list.
``make view-self-test`` runs both on planted faults, which they must fail.


2. Outline and pins
===================

The block is a rectangle of 623.81 x 300.24 um, placed in R0 with its long
side north, facing the neighbor (run signoff-11). Its pins are on three edges,
as the following table shows.

=====  =====  ======  ===============================================================
Edge   Pins   Layer   Ports
=====  =====  ======  ===============================================================
north  1038   M5      lanes 0 and 1, ``frame_pulse``, ``fab_valid`` and ``fab_data``,
                      lanes 2 and 3, in the neighbor's order
west   81     M4      APB (``apb_p*``)
south  52     M5      ``clk``, ``apb_clk``, ``rst_n``, ``apb_rst_n``, ``scan_en``,
                      ``test_mode``, ``scan_in``, ``scan_out``
east   none
=====  =====  ======  ===============================================================

The north edge carries, from west to east, lane 0 (``odu0_data[0]`` to
``[127]``, ``odu0_valid``, ``odu0_fs``, ``odu0_mfs``), lane 1, ``frame_pulse``,
the fabric bus (``fab_data[0]`` to ``[511]``, ``fab_valid``), lane 2 and
lane 3, with bit 0 of each bus westmost. ``north_pins.txt`` lists each of
these pins with its order from the west, its layer and the x and y of its
centre in um. It is generated from the routed top by ``make pin-list`` and
``abstract-check`` holds it to the LEF and the DEF.


3. Timing
=========

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Control
crosses between them only through synchronizers, and the configuration data
beside it is held while the request is up. The clocks are given in the
following table.

===========  ================  ==============  ===================================
Clock        ``func``          ``shift``       Registers
===========  ================  ==============  ===================================
``clk``      1.0 GHz (1.0 ns)  100 MHz         top, ingest and slices
``apb_clk``  100 MHz (10 ns)   100 MHz         APB slave and its registers, top
===========  ================  ==============  ===================================

The block's clock trees start at the clock pins. Their insertion delay and
skew are given in the following table (run signoff-11). The top's figures are
those of its own sign-off run, which times the partitions on their models.
The flat figure is the mean arrival over every register of all levels, from
flat timing. Skew is the sign-off's figure of each level.

================================  ==========  ==========  ==========
Figure                            SS          TT          FF
================================  ==========  ==========  ==========
``clk``, top registers (ps)       445.3       340.0       280.7
``clk``, all registers flat (ps)  444.5                   282.7
``apb_clk``, top registers (ps)   202.2       153.7       126.8
``apb_clk``, flat (ps)            202.2                   126.8
``clk`` skew, top (ps)            43.3
``clk`` skew, slice, ingest (ps)  27.7, 50.0
================================  ==========  ==========  ==========

3.2 Port budgets
----------------

The block was closed against the port budgets of the following table in both
modes. Each delay is counted from the mean clock arrival at the block's
registers, so at the pins a budget lies later than the clock edge by the
insertion delay of section 3.1 (the fabric's 400 ps is 845 ps after the edge
at ``clk`` at SS). All minimum delays are 0. The block assumes that every
input is driven by a ``BUFx4_ASAP7_75t_L`` and that every output drives
5 fF.

===========================  ===========  ===========  ============  =================
Ports                        Clock        Input delay  Output delay  Direction
===========================  ===========  ===========  ============  =================
``fab_*``                    ``clk``      400 ps                     neighbor to block
``frame_pulse``              ``clk``      500 ps                     neighbor to block
``odu*``                     ``clk``                   450 ps        block to neighbor
``apb_p*``                   ``apb_clk``  4.0 ns       4.5 ns        both
``scan_*``, ``test_mode``    own clock    250 ps       250 ps        both
===========================  ===========  ===========  ============  =================

The reset pins are asynchronous and enter synchronizers only (section 5).

3.3 Timing model
----------------

``emux_<corner>.lib`` models the block at its pins. It is written from the
flat layout, that is the routed netlists of all levels with the sign-off's
SPEF of each level at that corner, one corner a session. The constraints are
the top's as the flow reads them, with ``scan_en`` and ``test_mode`` free so
that the scan arcs of ``shift`` are kept, and without their driving cells (so
the model does not count the clock pin's driver into its arcs). The supply
pins ``VDD`` and ``VSS`` are those of the LEF. Times are in ps and loads in
fF. The setup and hold arcs hold the block's 5% derates already. The
clock-to-output arcs do not, and get them from the integrator's
``set_timing_derate -cell_delay``, as in the block's own constraints. The
model carries no clock uncertainty.

The port timing of the following table is counted from the clock edge at the
clock pin, with no uncertainty, ideal input transitions and 5 fF on every
output, in ``func``. Setup and hold are those of the worst port of each
group, and a negative setup means data may change after the clock edge at
the pin. The figures are those of flat timing with the sign-off's parasitics
(run signoff-11, ``model-check``), and the Liberty model agrees with them
within the tolerance of section 3.4.

=================  ===================  ==========  ==========  ==========
Ports              Figure               SS          TT          FF
=================  ===================  ==========  ==========  ==========
``fab_*``          setup (ps)           -41.2       -44.2       -42.4
``fab_*``          hold (ps)            335.8       265.2       228.0
``frame_pulse``    setup (ps)           -84.9       -101.8      -107.2
``frame_pulse``    hold (ps)            213.1       187.1       174.4
``apb_p*``         setup (ps)           535.1       349.8       246.2
``apb_p*``         hold (ps)            153.8       118.1       101.4
``odu*``           clock to out (ps)    548.2 to    408.9 to    330.1 to
                                        730.7       532.3       420.2
``apb_prdata``     clock to out (ps)    431.3 to    321.7 to    255.7 to
                                        765.7       525.5       391.5
``apb_pready``     clock to out (ps)    508.8 to    368.0 to    285.8 to
                                        612.3       430.1       328.7
``apb_pslverr``    clock to out (ps)    492.4 to    358.9 to    279.8 to
                                        586.5       415.7       322.5
=================  ===================  ==========  ==========  ==========

3.4 Model tolerance
-------------------

``model-check`` times each port group at SS, TT and FF in ``func`` twice with
the router's timer, once from the Liberty model in a wrapper of one instance and once
flat from every level's routed netlist with its sign-off SPEF, linked as flat
timing links them. Both sides have the conditions of section 3.3 and the
block's derates. Every port, and the worst port of each group, must agree
within the tolerance of 5 ps.

The model is written from the same netlists and SPEF that the check times,
so the tolerance covers only the model's own approximation. Setup and hold
are read at the first transition index of both the data pin and the clock
pin, where the tables are exact, and agree to 0.01 ps. Clock-to-output is
read at 5 fF plus the pin's own wire capacitance (up to 14.3 fF), between two
load index points. A reading is in error by less than a quarter of the change
of slope from that step to the next times the step, at most 0.7 ps (SS). The
model also lumps the wire of the output port into a capacitance, which the
flat side times as a resistive net. The largest difference measured is
0.8 ps (``odu1_mfs``, clock to output at TT, and ``apb_prdata[19]`` at SS,
run signoff-11).

The tolerance is kept at 5 ps, about 4 ps above these errors. It does not
cover a difference of parasitics, so the model must be written from the
extraction that sign-off times. A model written from the flow's extraction,
which has 4.8% more wire capacitance in the top than the sign-off's, missed
the flat setup of ``fab_data[62]`` at SS by 40.6 ps in run signoff-1.


4. Supply
=========

4.1 Layers and supply pins
--------------------------

The block routes signals on M1 to M7, and its power mesh is on M8 and M9.
The partitions route on M1 to M6. The LEF obstructs every layer from M1 to
M9 over the whole outline, so the chip routes nothing across the block. The
supply pins are the block's M9 stripes, given in the following table (run
signoff-11). The chip's supply connects onto them from above M9, along their
length. M8 lies under M9 and is not a pin layer.

=====  ======  =======  =========  ===========  ============================
Net    Layer   Stripes  Width      Pitch        Extent
=====  ======  =======  =========  ===========  ============================
VDD    M9      60       1.60 um    10.368 um    north to south, y 2.151 to
                                                298.089 um, x 5.464 to
                                                618.776 um
VSS    M9      60       1.60 um    10.368 um    as VDD, interleaved, x 8.064
                                                to 621.376 um
=====  ======  =======  =========  ===========  ============================

4.2 Static drop
---------------

The static drop of each rail is limited to 2.5% of the supply, split between
the levels as in the following table (run signoff-11). The top's own check is
the sign-off's: it counts each partition with the current of its own run and
draws that current at the partition's vertical centre line, on each of its
M6 supply pins. The flat drop of ``make flat-ir`` adds the top grid's drop
at each partition's supply pins to the partition's own drop, at 0.7 V with
the workload's power, and lists the top grid's part separately. The top's
grid has M7 strap pairs over each partition at a pitch sized for a load
anywhere on the partition's M6 pins (10.368 um over a slice, 2.16 um over the
ingest), M8 pairs every 5.76 um and M9 pairs every 10.368 um.

=================  ======  ==============================================  =========
Part               Limit   Measured (run signoff-11)                       Source
=================  ======  ==============================================  =========
partition own      0.8%    slice 0.21%, ingest 0.51%                       sign-off
top grid           1.7%    VDD 7.13 mV (1.02%) at the ingest, VSS 4.33 mV  sign-off
                           (0.62%) at ``u_slice1``
top grid, flat     1.7%    VDD 4.24 mV (0.61%), VSS 4.40 mV (0.63%),       flat-ir
                           both at the top's cells
flat               2.5%    VDD 4.24 mV (0.61%), VSS 4.40 mV (0.63%),       flat-ir
                           both at the top's cells
=================  ======  ==============================================  =========

At a partition's supply pins the sign-off's figure for the top grid lies far
above the flat one (VDD at the ingest: 7.13 mV against 0.12 mV), because it
draws each partition's whole current at one line; in the chip the current
enters over all of a partition's M7 connections. The worst flat drop lies at
the top's own cells.

4.3 Power
---------

The power at the workload of the testbench is given in the following table
(run signoff-11). The memories' share is an estimate (section 8), and so is
every total that contains it.

=============================  ===========  ==========================
Part                           Power (mW)   Of which memories (mW)
=============================  ===========  ==========================
top cells                      6.90
each slice                     35.98        23.54
ingest                         42.39        30.04
block                          193.2        124.2
=============================  ===========  ==========================


5. Resets and power-up
======================

Each clock domain has its own active-low reset pin, ``rst_n`` for ``clk``
and ``apb_rst_n`` for ``apb_clk``. A pin reaches only a two-flop
synchronizer and one more register, so both assertion and release act
synchronously in the pin's domain, and the partitions receive the core reset
through one further register. A reset pulse must last at least 3 cycles of
its domain's clock. The core release is given in ``clk`` edges from the first
edge that samples ``rst_n`` high (edge 0) in the following table. The APB
domain behaves the same in ``apb_clk`` edges, without the partition stage.

=======================================================  ==================================
Event                                                    Edge
=======================================================  ==================================
internal core reset changes                              after edge 2
partition reset changes                                  after edge 3
first cell looked up (``fab_valid`` sampled)             edge 4
core side of ``STATUS[0]`` falls                         after edge 130, or one edge after the
                                                         APB domain's acknowledge arrives
``STATUS[0]`` reads 0                                    up to 7 ``apb_clk`` and 4 ``clk``
                                                         cycles later
=======================================================  ==================================

Cells sampled at edge 3 or earlier after the release are ignored and not
counted. After a core reset no frame runs, and all four lanes hold valid at 0
until the first ``frame_pulse``, which starts frame 0. A core reset alone
clears the core's configuration, counters and traffic, while the APB domain
answers core accesses with ``apb_pslverr`` as long as ``STATUS[0]`` is 1. An
APB reset alone clears the APB-domain registers, holds ``apb_pready`` low and
leaves the core and its traffic running.

A core reset in progress is held while the APB reset is asserted and for 48
``clk`` cycles after its release, seen through a synchronizer in the ``clk``
domain. The release then falls after edge 50, counted from the first ``clk``
edge that samples ``apb_rst_n`` high, if that is later than the table above
gives. The hold needs ``apb_clk`` running at 40 MHz or more during the APB
reset. An APB reset never starts a core reset.

At power-up the registers of both domains hold arbitrary values. Both reset
pins must be asserted for at least their minimum pulses, and the pulses must
overlap, with ``apb_rst_n`` low at least 2 ``clk`` cycles before ``rst_n``
rises. One power-on reset driving both pins meets this in either order of
release. After power-up either reset may be applied alone.


6. Scan
=======

Scan is inserted in each partition and in the top, and a chain keeps to one
level and one clock domain. The block has 23 chains at its pins,
``scan_in[n]`` to ``scan_out[n]``, shifted at 100 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1 (mode ``shift``). In ``func`` both pins
must be 0. The scan pins are timed against a budget of 250 ps outside the
block in both modes. The chains are given in the following table (run
signoff-11, ``make scan-flush``). An inverting chain delivers at ``scan_out``
the complement of what was shifted in.

=============  ========  ===========  ==============  ==============
Chains         Level     Clock        Length (flops)  Out against in
=============  ========  ===========  ==============  ==============
0 to 3         ingest    ``clk``      3270            in phase
4+4n to 6+4n   slice n   ``clk``      3555            inverting
7+4n           slice n   ``clk``      3556            in phase
20 and 21      top       ``clk``      1003            inverting
22             top       ``apb_clk``  131             inverting
=============  ========  ===========  ==============  ==============

A pattern needs 3556 shift cycles for the longest chain, 35.6 us at 100 MHz.


7. Obligations of the neighbor
==============================

The block takes a fabric cell in every cycle in which ``fab_valid`` is 1 and
has no backpressure. Its link to each slice moves one cell every two cycles,
so the neighbor must keep to the burst bound: in any window of W cycles, at
most ceil(W/2) + 4 cells are sent to one slice, counting cells lost in the
fabric in the cycles in which they were sent. Within the bound no cell is
dropped. Beyond it the excess cells are dropped and counted in
``QUEUE_DROPS``.

``frame_pulse`` must be high for one cycle per ODU4 frame. The block expects
a frame every ``FRAME_PERIOD`` / 256 cycles (1167.69 at reset) after the last
anchor, and accepts a pulse within ``WINDOW`` cycles of that time (8 at
reset). A pulse two cycles long counts as two pulses, and the second is
stray. Pulses outside the window are ignored and counted, and three stray
pulses without an accepted pulse between them resynchronize the frame timing.
A pulse while the core is in reset is ignored. Word 0 of a frame leaves on
all four lanes 8 cycles after the pulse that started it.


8. Estimates
============

The memories have a typical view only, which serves every corner. The
following figures rest on it and are estimates: timing through the memories,
which carries a derate of 10% each way and does not reach the pins; the
memories' power (23.54 mW in each slice, 30.04 mW in the ingest); the power
of the partitions and of the block; and the static drops, which are computed
from that power.


9. Figures
==========

The measured figures of sections 1 to 6 come from run signoff-11 of release
1.3 (commit a0c5e1b, ``runs/release_1_3.rst``), ``make signoff`` in a clean
clone, whose source is that of the closing run signoff-10 (commit 63bb1ee)
and whose every figure recorded in ``runs/signoff.csv`` equals signoff-10's:
the sign-off runs of the three levels under ``build/signoff/<level>``
(``emux``, ``emux_slice`` and ``emux_ingest``, ``report.json``), the logs of
the flat checks, the scan flush and ``model-check``. The release runs of
release 1.3 judged the same build. ``make datasheet-figures RUN=<run>``
prints these figures as tables from the build, so that they can be renewed
from a later run.


10. Revisions
=============

The changes since release 1.0 that the integrator and the neighbor see are
given in the following table. The RTL, the ports, the registers, the port
budgets and the order of the north pins are unchanged.

===========================  ==============================  ==============================
Item                         Release 1.0 (signoff-4)         Release 1.1 (signoff-7)
===========================  ==============================  ==============================
outline                      596.16 x 304.56 um              623.81 x 300.24 um
north pins                   1038 at y 304.518 um            1038 at y 300.198 um, spread
                                                             over the new width; each x in
                                                             ``north_pins.txt``
west pins (APB)              y 2.16 to 77.76 um              y 2.16 to 69.12 um
south pins                   under the partitions of the     re-placed under the same
                             old outline                     partitions in the new outline
supply pins                  57 M9 stripes a rail            60 M9 stripes a rail
timing model                 section 3.3 of release 1.0      section 3.3; the fabric's
                                                             setup at the pins is now -6.6
                                                             ps at SS (was -94.3 ps)
power at the workload        188.9 mW                        189.4 mW
===========================  ==============================  ==============================

The changes of release 1.2 since release 1.1 are given in the following
table. Release 1.2 is release 1.1 with a functional ECO on the slice and the
top; the outline, the pins and their order, the supply pins and the ingest
are release 1.1's.

===========================  ==============================  ==============================
Item                         Release 1.1 (signoff-7)         Release 1.2 (signoff-8)
===========================  ==============================  ==============================
registers                    slice words 0x00 to 0x47        ``MAINT`` at slice word 0x48
                                                             (byte 0x520 + 0x200 n):
                                                             ``FORCE_AIS``, ``AIS_ACTIVE``
lane contents                normal ODU4                     ODU4-AIS on command
                                                             (interface specification,
                                                             section 5.8)
APB decode                   slice word 0x48 unmapped        slice word 0x48 mapped
slice views                  release 1.1's                   LEF unchanged; netlist, SPEF,
                                                             Liberty and GDS of the ECO'd
                                                             slice
top layout                   release 1.1's                   the same but for the
                                                             configuration transfer's
                                                             changed cones; LEF unchanged
timing model                 section 3.3 of release 1.1      section 3.3; the APB outputs'
                                                             clock to output moved by up to
                                                             +15.0 ps at SS (``apb_pslverr``
                                                             max 615.4 to 630.4 ps)
power at the workload        189.4 mW                        189.7 mW
scan chains of a slice       3513, 3513, 3514, 3514          3513, 3513, 3514, 3516
===========================  ==============================  ==============================

The changes of release 1.3 since release 1.2 are given in the following
table. Release 1.3 takes release 1.2's function into the source for new base
layers and mends four faults at the ports. The outline, the pins and their
order, the supply pins and the register map are release 1.2's.

===========================  ==============================  ==============================
Item                         Release 1.2 (signoff-8)         Release 1.3 (signoff-10)
===========================  ==============================  ==============================
cells within the burst       up to 2 dropped when gaps with  none dropped (six lead word
bound                        residues are revealed back to   registers); ``feed_ready``
                             back                            falls only for a gap waiting
                                                             for its entries
underruns                    a ring that refills after its   such a tributary sends
                             FIFO ran dry could hold the     underruns until its ring has
                             writer and slip the slice       claimed four words
                                                             (interface specification,
                                                             section 5.5)
``STATUS[0]`` after a core   held 10 ``clk`` cycles after    held until the APB domain
reset                        the reset                       acknowledges it; falls after
                                                             edge 130 of the release at
                                                             the earliest (section 5)
core reset cutting an APB    the write could land after the  never takes effect; which
access                       reset, and at slow ``apb_clk``  accesses end with
                             the access could hang           ``apb_pslverr`` is in the
                                                             interface specification,
                                                             section 10
views of every level         release 1.2's                   new netlists, SPEF, Liberty
                                                             and GDS; LEF pins unchanged
spare cells                  none                            17 islands in each slice, 8
                                                             in the ingest, 54 at the top
scan chains                  slice 3513, 3513, 3514, 3516;   slice 3555 (three, inverting)
                             top 1000, 1000 and 128, in      and 3556; top 1003, 1003 and
                             phase                           131, inverting (section 6)
timing model                 section 3.3 of release 1.2      section 3.3; the fabric's
                                                             setup at the pins is -41.2 ps
                                                             at SS (was -6.6 ps)
power at the workload        189.7 mW                        193.2 mW
===========================  ==============================  ==============================
