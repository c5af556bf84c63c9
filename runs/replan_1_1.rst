.. ----------------------------------------------------------------------------
.. replan_1_1.rst : floorplan of release 1.1, layouts that decided it
.. ----------------------------------------------------------------------------

=============================
Floorplan of release 1.1
=============================

1. Cause
========

Release 1.0 kept the first outline when the zero engine added 6,046 cells to
the slice. On the plan's own measure (synthesized cells with their scan
twins, and the memories, against the core) its slice stood at 56.5%, and
its ingest at 50.0%, against 53% and 54%. The floorplan check now takes that
measure from the synthesized netlist and holds each partition within one
point of its target. On release 1.0's outline with this commit's synthesis
it fails::

    FAIL  outline                      die 138.240 x 226.800 um, planned 138.240 x 213.840
    FAIL  utilization                  56.5% planned measure, target 53% (+-1 point); 57.7% of all placed cells

``make plan`` then sized the slice at 138.24 x 226.80 um. That left 6.48 um
for the channel below the ingest, since the partition origins lie on the
8.64 um grid, and the next step up is wider than 12 um.

2. Layouts
==========

Each layout below ran the whole flow at 8 threads in a build of its own.
The top's overflow is that of the first global route against the platform's
derated capacity; its hot spots were read from the congestion report and
classed by the nets in each tile, by the partition pins that they join.

==========  ==================================================  =========  ============================================
Run         Change                                              Overflow   Where
==========  ==================================================  =========  ============================================
replan-1    slice 138.24 x 226.80 um, channel below the ingest  137        channel below the ingest at its west end,
            6.48 um (top on placed views, global route only)               and the north strip at the ingest's corners
replan-2    channel below the ingest at least 8 um, channels    154        channel below the ingest at its west end
            beside it kept at 10.37 um: slice 145.15 x 216 um,             (slice 1's lane outputs, 71), top of the
            ingest 295.49 x 51.84 um                                       channel west of the ingest (feed to slice
                                                                           0, 631 net crossings in its tiles, with
                                                                           lane 1's retiming and slice 0's
                                                                           configuration; 51 vertical)
replan-3    north strip 17.28 um (top only)                     224        vertical at the top of the west channel
                                                                           (130): the feed still climbs it
replan-4    the ingest's feeds 0 and 3 at the ends of its       59         channel below the ingest at its west end
            north edge                                                     only
replan-5    repair aims 20 ps inside the clock                  13         channel below the ingest at its west end;
                                                                           0 at full capacity
replan-6    north strip 15.12 um, inputs buffered after the     1          one tile in the channel below the ingest
            clock tree
==========  ==================================================  =========  ============================================

The flow's own final figures of these layouts are given in the following
table (setup and fast-corner hold in ps). The ingest of replan-4 closed at
-5.4 ps on an output path of feed 0, with repair aiming at zero; with a
margin of 20 ps it closed at +4.2 ps.

==========  ==================  ==================  ==================
Run         Slice               Ingest              Top
==========  ==================  ==================  ==================
replan-2    +6.8 / +12.5        +8.1 / +4.5         +138.3 / +5.8
replan-4    as replan-2         -5.4 / +5.9         +142.3 / +6.7
replan-5    +43.2 / +10.8       +4.2 / +7.4         +100.7 / +9.6
replan-6    as replan-5         as replan-5         +80.1 / +4.6
==========  ==================  ==================  ==================

The sign-off command's timing on these layouts (``--only slack,electrical``)
read as follows, setup at SS and hold at FF in ``func``.

==========  ==================  ==================  ==================
Run         Slice               Ingest              Top
==========  ==================  ==================  ==================
replan-2    +11.8 / +11.8       +21.3 / +4.5        not run
replan-4    not run             +22.5 / +5.2        not run
replan-5    +51.3 / +11.1       +21.6 / +8.1        not run
replan-6    as replan-5         as replan-5         +93.4 / +8.5
==========  ==================  ==================  ==================

The ingest's worst paths run from the ``feed*_ready`` inputs to the queues'
clock gates, under the port budget. They read +41.7 ps in signoff-4, in an
outline 7% larger.

3. Other findings on the way
============================

* The ingest's second detailed-routing pass kept three M4 markers at a
  write-data pin of ``u_table3`` (replan-2's first try). Ripping up the nets
  that they name and routing them again cleared them; the routing hook now
  does so.
* The top of replan-6 failed the sign-off's electrical check at first
  (``port_buffers: apb_rst_n``): the port buffering had passed the pin by.
  The clock tree hook now buffers such inputs.
* The flow's constraints no longer hold paths from ``scan_en`` or
  ``test_mode``. On replan-6's final top with the flow's final constraints,
  ``report_checks -from [get_ports {scan_en test_mode}]`` prints "No paths
  found." for setup and for hold, where signoff-4's final report of the flow
  showed -65.8 ps on such paths; neither the setup nor the hold report of
  the flow names either port.

4. What was not checked
=======================

The top's run takes each partition's power from that partition's whole
run, which these layouts did not have. On replan-6 the top's drop was read
once with each partition's power from its ``--only power`` run given as
``power.macro_mw`` in a copy of the configuration that was not committed
(slice 35.32 mW, ingest 42.36 mW, 189.2 mW in all)::

    drop/VDD  1.0181 % (at most 1.7), 7.13 mV at u_ingest (311.904, 258.12)
    drop/VSS  0.60786 % (at most 1.7), 4.25 mV at u_slice1 (236.736, 115.944)

That grid has no strap pair placed on a partition's centre line; the
closing run gives the figure of record.
