.. ----------------------------------------------------------------------------
.. signoff_10.rst : closing sign-off of release 1.3, run signoff-10
.. ----------------------------------------------------------------------------

=======================================
Closing sign-off of release 1.3, again
=======================================

1. Runs
=======

Each start is ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=15`` in a clean clone of the commit given, beside the working
checkout, with an empty build folder. The RTL of both starts holds the
mended faults at the ports (``runs/ports_1_3.rst``) and every level has a
buffer at each scan output pin, the fix of signoff-9's slew fault.

==========  =======  =============  ===============================================
Run         Commit   Time           Result
==========  =======  =============  ===============================================
signoff-10  2bf54db  09:18 - 10:34  23 of 26 steps; SIGNOFF PASS at emux_slice,
                                    SIGNOFF FAIL at emux_ingest (routing) and at
                                    emux (levels), reset from X failed
signoff-10  0905aad  12:45 - 13:08  stopped by hand: the bench test flow_config
                                    failed at every level (section 3)
signoff-10  63bb1ee  13:08 - 14:18  26 of 26 steps; SIGNOFF PASS at emux_slice,
                                    emux_ingest and emux
==========  =======  =============  ===============================================

The third start ran in the second start's clone, pulled to commit 63bb1ee,
which changes only the bench. Its layouts were taken from the stage cache,
since no input of theirs had changed. The release runs (``signoff run
--release``), ``make handoff`` and a local run of ``.ci/run`` were not made
on this build.

2. First start
==============

The first start failed in three steps::

    SIGNOFF FAIL emux_ingest (not signed off): 27 passed; failed: routing; ...
    FAIL  routing      5 of 7 items passed, 705 s
          fail rules/Lef58SpacingEndOfLine/M4: 1 ...: inst:u_table3.u_ram and net16388 at 168.072 20.700 um
          fail rules/Metal_Spacing/M4: 2 ...: VSS and net16388 at 168.046 20.724 um, inst:u_table3.u_ram and net16388 ...
    SIGNOFF FAIL emux (not signed off): 28 passed; failed: levels; ...
          fail emux_ingest: build/signoff/emux_ingest/report.json says FAIL
    reset_outputs.py: 8 failures in 48 s  FAIL

The ingest's net ``net16388`` runs from a hold buffer to the flow table pin
``wdata_in[13]`` of ``u_table3``. The router reached the pin by a via from the
M5 track 32 nm inside the table's pin edge, and the M4 landing came within
the end-of-line spacing of the table's own metal. The router's own report
kept the three markers through the three rounds of rip-up in the post-route
hook, and the flow went on (the figures gave 3 router markers). M5 is now
blocked over the pin edge of each flow table (``flow/scripts/macros.tcl``),
and the ingest routes with no marker. The top failed only because its levels
check read the ingest's failed report.

The reset from X failed in the order in which the APB domain is reset first
and the core afterwards: the lanes, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` stayed unknown. The APB side's acknowledge of the new core
reset handshake had followed the status of a core that was not yet reset, so
it was unknown, and the status, which waited for the acknowledge to fall
before it rose, took its value. The reset now sets the status and the
pending flag outright, the status stays up for at least 128 cycles, and the
handshake ends when the acknowledge has fallen again (commit 93dc57c). With
that, ``make reset-x`` passed on the working checkout's layouts (0 failures,
every order).

The first start's figures are given in the following table.

============================  ============  ===========  ============
Figure                        emux_slice    emux_ingest  emux
============================  ============  ===========  ============
Verdict                       PASS          FAIL         FAIL
Setup WNS, func SS (ps)       +54.2         +21.2        +124.8
Setup WNS, func FF (ps)       +171.9        +103.5       +252.3
Hold WNS, func SS (ps)        +27.1         +27.8        +26.4
Hold WNS, func FF (ps)        +10.1         +3.6         +5.6
Router markers                0             3            0
Static drop (%)               0.21          0.43         1.03
Power, workload (mW)          36.00         42.67        193
Cells, placed                 78,260        48,139       12,957
Mutants, all and control (%)  93.33, 85.00  96.67, 100   96.67, 85.00
SLVT share (%)                16.0          3.4          0.8
============================  ============  ===========  ============

Every other own check passed, among them the zero engine's monitors
(``make zero-peak``), the cases of the faults at the ports (``make cases``),
flat timing and flat drop.

3. Second start
===============

The second start's partition runs failed the bench, coverage, mutants and
gate-level simulation at the slice and the ingest on one test::

    FAIL  bench        14 of 15 items passed
          fail run/test=flow_config: BENCH FAIL round 0: the first flow write met cell 0 of
          the held flow's 240, planned 1 to 8 (test flow_config, cycle 7441)

Every other check of the ingest passed, routing included. The bench's write
waits for the next falling ``apb_clk`` edge for its setup, so its place among
the held flow's cells moved with the APB phase, which the longer reset status
of commit 93dc57c had shifted by the time of that test. Each round now starts
one cycle after a falling ``apb_clk`` edge (commit 63bb1ee), which puts the
write at cells 1, 3, 3, 5, 5 and 8 in the first six rounds and at 38 and 39 in
the others, in their windows. The run was stopped before the top's run.

4. Verdicts and figures
=======================

The third start's verdicts were these::

    SIGNOFF PASS emux_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are given in the following table, printed by
``scripts/run_figures.py``. TNS is 0 in every mode and corner.

============================  ============  ===========  ============
Figure                        emux_slice    emux_ingest  emux
============================  ============  ===========  ============
Verdict                       PASS          PASS         PASS
Setup WNS, func SS (ps)       +54.2         +26.1        +86.7
Setup WNS, func FF (ps)       +171.9        +98.3        +282.1
Setup WNS, shift SS (ps)      +9054.2       +9026.1      +302.6
Setup WNS, shift FF (ps)      +9171.9       +9098.3      +594.4
Hold WNS, func SS (ps)        +27.1         +24.0        +20.8
Hold WNS, func FF (ps)        +10.1         +7.6         +8.0
Hold WNS, shift SS (ps)       +27.1         +24.0        +20.8
Hold WNS, shift FF (ps)       +10.1         +7.6         +8.0
Timed endpoints               58,522        55,442       13,480
Clock latency, skew (ps)      269.2, 27.7   211.4, 50.0  445.3, 43.3
Router markers                0             0            0
DRC violations                0             0            0
Static drop (%)               0.21          0.51         1.02
Power, workload (mW)          35.98         42.39        193
Cells, synthesis              62,802        29,339       5,120
Cells, placed                 78,260        47,644       13,797
Utilization (%)               57.66         65.44        77.66
Lines, branches (%)           99.57, 96.86  100, 100     99.24, 97.28
Mutants, all and control (%)  93.33, 85.00  96.67, 100   93.33, 85.00
SLVT share (%)                16.0          3.5          0.9
============================  ============  ===========  ============

Flat timing across the levels gave setup +54.1 ps and hold +20.7 ps at SS,
and setup +278.1 ps and hold +7.9 ps at FF, in both modes (``FLAT TIMING
PASS``), and the flat drop passed (``FLAT IR PASS``). Every own check passed,
among them reset from X in all three orders, the zero engine's monitors and
the cases of the faults at the ports.

Against signoff-9, the ingest's setup at SS rose from +17.1 to +26.1 ps, and
the top's fell from +148.5 to +86.7 ps and its hold at FF from +12.8 to
+8.0 ps, with the new layout of its own logic. The slice's SLVT share rose
from 11.3% to 16.0% with the mended RTL, under the limit of 28%.
