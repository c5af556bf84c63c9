.. ----------------------------------------------------------------------------
.. signoff_first.rst : first whole sign-off of every level
.. ----------------------------------------------------------------------------

===================================
First whole sign-off of every level
===================================

1. Run
======

Run signoff-1 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout
of commit 55289ad, with the RTL frozen at commit 700c8b8. It built every level
from its sources to GDS with 8 threads (the partitions and their views, then
the top on those views), ran the sign-off command whole at every level and
then the own checks across the levels. The routed DEF files came out byte for
byte equal to those of route-4 and route-5, and the GDS files differ from them
only in the date in their header. The runs' figures are recorded in
``runs/signoff.csv``, which the sign-off command writes with ``--record`` and
which later runs are compared with.

In signoff-1 the top's run went beside the partitions' runs, because its DRC
windows take longest (372 windows over the top's die against 62 in a slice,
5,653 s). Its levels check reads the partitions' reports when the run starts,
so it found none and failed::

    fail emux_slice: no run of its own has judged this GDS; see 'signoff help levels'
    fail emux_ingest: no run of its own has judged this GDS; see 'signoff help levels'

A levels-only run afterwards passed on both. ``make signoff`` now runs the
levels one after the other, and run signoff-1b repeated the top's whole run
on the same build after the partitions' runs (``make signoff-top
SIGNOFF_ARGS=--record``, commit acda165), with every core. Its DRC windows
took 3,255 s and the whole run about 57 minutes. Its levels check passed.

2. Sign-off figures
===================

The following table was printed by ``scripts/run_figures.py`` from the runs'
reports (the partitions' of signoff-1 and the top's of signoff-1b), with the
SLVT share of each routed DEF and the overflow of the first global-route pass
from the flow's log. Detailed routing cleared that overflow at every level.
TNS is 0 in every mode and corner, because no endpoint has a negative slack.
The top is timed on the partitions' Liberty views, so its slack leaves out
the paths inside them, which section 3 times flat.

=================================  ============  ============  ============
Figure                             emux_slice    emux_ingest   emux
=================================  ============  ============  ============
Verdict                            PASS          PASS          OPEN
Setup WNS, func SS (ps)            +39.7         +41.7         +108.0
Setup WNS, func FF (ps)            +171.4        +117.8        +311.9
Setup WNS, shift SS (ps)           +9039.7       +9041.7       +405.9
Setup WNS, shift FF (ps)           +9171.4       +9117.8       +636.7
Hold WNS, func SS (ps)             +12.2         +21.1         +42.8
Hold WNS, func FF (ps)             +9.6          +5.3          +13.3
Hold WNS, shift SS (ps)            +12.2         +21.1         +42.8
Hold WNS, shift FF (ps)            +9.6          +5.3          +13.3
Timed endpoints                    53,502        55,442        13,412
Clock latency, skew (ps)           281.5, 33.8   206.6, 41.8   457.6, 52.1
Router markers                     0             0             0
DRC violations                     0             0             0
Static drop (%)                    0.31          0.45          not run
Power, workload (mW)               31.34         37.57         not run
Cells, synthesis                   56,326        29,358        5,106
Cells, placed                      71,034        46,180        11,673
Utilization (%)                    57.91         60.14         76.58
Lines, branches (%)                98.80, 95.21  100, 100      98.77, 96.32
Mutants, all and control (%)       86.67, 75.00  96.67, 90.00  90.00, 80.00
SLVT share (%)                     15.9          5.6           2.3
Global-route overflow, first pass  205           1501          499
=================================  ============  ============  ============

The verdicts of the three runs were these::

    SIGNOFF PASS emux_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS emux_ingest: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN emux (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clean checkout, which has no
copy of the locked limits beside it, and record only wrote the figures. The
top is open on power and drop only::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The top's limits give a power for both memories, which lie inside the
partitions and are not macros of the top's layout, so neither check can run
at the top. Section 3 gives the flat drop instead. The bench took 43.3 s of
simulation at the slice and 30.9 s at the ingest, against the 40 s that the
sign-off command asks a bench to keep to, with the machine fully loaded.

3. Own checks
=============

The own checks of ``make signoff`` ran on the same build. Their results are
given in the following table.

=====================  ==============================================================  =======
Check                  Result                                                          Verdict
=====================  ==============================================================  =======
Floorplan and scan     outline, keep-outs, pins, macros, chains at every level         pass
SLVT share             slice 15.9%, ingest 5.6%, top 2.3% of cells (limit 28%)         pass
North-edge pin order   1,038 pins, west to east as the neighbor's list                 pass
Scan flush             27 chains (slice 3,241 and 3,242, ingest 3,270, top 996 and     pass
                       128), each pattern out after exactly its traced length
Reset from X           partitions, and the top with the APB reset first or in the      fail
                       power-up order pass; both pins at their minimum pulses fail
Flat timing            setup +39.6 ps, hold +5.3 ps worst over both modes, SS and FF   pass
Flat static drop       VDD 7.30 mV (1.04%) at the ingest, VSS 5.21 mV (0.74%) at the   pass
                       top's cells, limit 2.5%
Self-tests             each gate-level and flat check fails on its planted fault       pass
Latency                frame pulse to word 0 in 8 cycles on all four lanes (limit 9),  pass
                       ``make latency`` on the same RTL after signoff-1
=====================  ==============================================================  =======

Flat timing linked the top's routed netlist with the partitions' and read
every level's extracted SPEF, the partitions' with ``-path`` for each
instance (137,811 setup endpoints). Its results per mode and corner are given
in the following table (ps).

=====  ======  =========  ========  ===
Mode   Corner  Setup WNS  Hold WNS  TNS
=====  ======  =========  ========  ===
func   SS      39.6       12.1      0
func   FF      309.2      5.3       0
shift  SS      400.6      12.1      0
shift  FF      634.0      5.3       0
=====  ======  =========  ========  ===

Inside each partition the flat slack lies within 0.2 ps of the level's own
figure. The worst path between levels has 65.9 ps of setup slack at func SS
(``fab_data[58]`` into the ingest) and 22.6 ps of hold slack at FF. The
worst hold, 5.3 ps, lies inside the ingest's queues.

The flat drop adds the top grid's drop at each partition's supply pins, with
the partitions' workload power as sinks, to the partition's own drop. Its
results are given in the following table (mV, supply 0.7 V).

====  =========  ========  =====  =====  ======
Rail  Where      Top grid  Own    Flat   Flat %
====  =========  ========  =====  =====  ======
VDD   top cells  4.19      none   4.19   0.60
VDD   slices     2.25      2.05   4.30   0.61
VDD   ingest     4.17      3.13   7.30   1.04
VSS   top cells  5.21      none   5.21   0.74
VSS   slices     0.88      2.14   3.02   0.43
VSS   ingest     2.62      2.32   4.94   0.71
====  =========  ========  =====  =====  ======

The reset check is listed as a known failure (design review I1). With both
reset pins low together for their minimum pulses the core leaves reset about
20 ns before the APB domain's reset acts, and the lanes never become known::

    emux together: read 0x010 prdata=xxxxxxxx pslverr=x pready=x
    emux together: lane valid    odu0_valid .. odu3_valid    2296 samples  never known  FAIL

The interface specification (section 9.4) now requires the power-up order in
which the top passes.

4. Open items
=============

The items that stay open after this run are these, with their rows in
``signoff/pending``:

* the top's power and drop checks, whose limits name the partitions'
  memories as macros of the top;
* the four-state reset run with both reset pins at their minimum pulses,
  outside the power-up order;
* the bench's run time, 43 s at the slice with the machine loaded, above the
  40 s that the sign-off command asks for.
