.. ----------------------------------------------------------------------------
.. signoff_8.rst : closing sign-off of release 1.2, run signoff-8
.. ----------------------------------------------------------------------------

=======================================
Closing sign-off of release 1.2
=======================================

1. Runs
=======

The run is ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=15``
in a clean clone of commit aaa4fbe beside the working checkout, so that the
lock check compares the locked limits, with an empty build folder. It builds
release 1.1's three levels, the ECO of the slice and the top on their routed
databases, signs off all five configurations and runs the own checks on the
released design.

=========  =======  =============  ==============================================
Run        Commit   Time           Result
=========  =======  =============  ==============================================
signoff-8  aaa4fbe  02:47 - 03:07  stopped: the slice's run was killed by the
                                   memory limit when a local CI run started
                                   beside the two partitions' runs; its
                                   layouts, ECO and frozen tables had passed
signoff-8  aaa4fbe  03:07 - 05:19  30 of 30 steps; SIGNOFF PASS at all five
                                   configurations
=========  =======  =============  ==============================================

The first start was stopped and its build removed, and the run was started
again from an empty build with nothing beside it. Its routed DEFs of release
1.1's slice and top are the same files as signoff-7's; the ingest's DEF was
compared in the first start, where it equalled signoff-7's too. The ECO'd
slice equals the development build's, and both frozen tables that the ECO
stage wrote again equal the committed ones (steps ``frozen-table-*``).
Layouts, ECO and frozen tables took 4 minutes (03:07 to 03:11), the five
sign-off runs 1 hour 59 minutes (to 05:10) and the own checks 8 minutes.

2. Sign-off figures
===================

The verdicts were these::

    SIGNOFF PASS emux_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS emux_slice_ais: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ais: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.1's three configurations gave every figure of signoff-7
(``runs/signoff_7.rst``) to the last digit, the bench's simulation time
aside. The released design's figures
are given in the following table, printed by ``scripts/run_figures.py`` from
the reports and the routed DEFs. TNS is 0 in every mode and corner.

============================  ==============  ===========  ============
Figure                        emux_slice_ais  emux_ingest  emux_ais
============================  ==============  ===========  ============
Verdict                       PASS            PASS         PASS
Setup WNS, func SS (ps)       +48.5           +20.7        +87.9
Setup WNS, func FF (ps)       +167.7          +106.5       +260.6
Setup WNS, shift SS (ps)      +9048.5         +9020.7      +369.9
Setup WNS, shift FF (ps)      +9167.7         +9106.5      +625.9
Hold WNS, func SS (ps)        +29.5           +24.5        +10.7
Hold WNS, func FF (ps)        +9.2            +5.5         +4.2
Hold WNS, shift SS (ps)       +29.5           +24.5        +10.7
Hold WNS, shift FF (ps)       +9.2            +5.5         +4.2
Timed endpoints               57,862          55,442       13,444
Clock latency, skew (ps)      261.5, 37.5     205.3, 43.3  435.0, 38.8
Router markers                0               0            0
DRC violations                0               0            0
Static drop (%)               0.18            0.59         1.02
Power, workload (mW)          35.42           42.35        190
Cells, synthesis              62,067          29,339       5,099
Cells, placed                 76,435          47,969       11,069
Utilization (%)               57.33           65.59        77.49
Lines, branches (%)           99.56, 96.68    100, 100     99.22, 97.16
Mutants, all and control (%)  93.33, 80.00    96.67, 100   96.67, 85.00
SLVT share (%)                9.3             4.0          0.8
============================  ==============  ===========  ============

The ECO's frozen checks passed (7 of 7 items at both levels) and every goal
held: the slice added 513 cells (at most 840), removed 287 (420), resized
and moved none (50 and 0) and rerouted 1,329 nets (2,520), with setup
+48.5 ps (at least +4.5) and hold +9.2 ps (at least +7.7); the top added 46
(88), removed 6 (44), resized and moved none and rerouted 87 nets (264),
with setup +87.9 ps (+37.9) and hold +4.2 ps (+2.1). The ECO'd top's levels
check read ``build/signoff/emux_slice_ais/report.json`` and
``build/signoff/emux_ingest/report.json`` as PASS. The top's drop check,
with each partition at its own run's power::

    drop/VDD  1.018 % (at most 1.7), 7.13 mV at u_ingest (311.904, 258.12)
    drop/VSS  0.60957 % (at most 1.7), 4.27 mV at u_slice1 (236.736, 115.944)

3. Own checks
=============

Excerpts of the own checks' logs (``build/signoff/<step>.log``), all on the
released design::

    pass  utilization   53.2% planned measure, target 53% (+-1 point); 57.3% of all placed cells
    pass  utilization   54.2% planned measure, target 54% (+-1 point); 56.9% of all placed cells
    check_floorplan: 35 passed, 0 failed   (floorplan-emux_slice_ais, floorplan-emux_ingest)
    check_floorplan: 36 passed, 0 failed   (floorplan-emux_ais)
    check_vt: pass: SLVT 9.3% of 76435 cells, limit 28%
    check_vt: pass: SLVT 4.0% of 47969 cells, limit 28%
    check_vt: pass: SLVT 0.8% of 11069 cells, limit 28%
    check_pin_order: pass: 1038 north pins, west to east as the neighbor's list
    emux_slice   chain  3  emux_slice  clk      length  3516  in phase   lockups 0  ...  flush 256/256  PASS
    scan_chains.py: 0 failures in 17 s  PASS
    reset_outputs.py: 0 failures in 41 s  PASS
    check_latency: pass: 8 cycles on all four lanes in every frame, limit 9
    check_latency: self-test pass: 3 of 3 caught
    FLAT TIMING PASS
    FLAT IR PASS
    self-test seen to fail
    MODEL CHECK PASS
    abstract_check: 1173 pins, 1038 on the north edge, against final.def and 1 pin list(s)
    ABSTRACT CHECK PASS
    self-test: every fault seen to fail

The two new flip-flops joined the slice's chain 3 (3,514 to 3,516 flip-flops;
chains 0 to 2 hold 3,513, 3,513 and 3,514), so the chains were not
rebalanced. The latency check ran the workload on the patched RTL.

Flat timing of the ECO'd top with the five partition copies, worst slack in
ps (signoff-7: +50.6 and +4.0 in the function mode)::

    mode   corner check        WNS        TNS  failing  endpoints  verdict
    func   SS     setup       47.8        0.0        0     146547  PASS
    func   SS     hold        10.7        0.0        0     146462  PASS
    func   FF     setup      264.3        0.0        0     146547  PASS
    func   FF     hold         4.2        0.0        0     146462  PASS
    shift  SS     setup      360.2        0.0        0     146547  PASS
    shift  SS     hold        10.7        0.0        0     146462  PASS
    shift  FF     setup      618.3        0.0        0     146547  PASS
    shift  FF     hold         4.2        0.0        0     146462  PASS

Flat drop, top grid plus each partition's own, limit 2.5%: 0.61% at worst
(VSS at the ingest), as in signoff-7. The top's model agreed with flat timing
within 0.9 ps at every corner (``apb_prdata[13]``, limit 5 ps).

4. Mutant survivors
===================

The ECO's configurations run the patched bench, with ``chase_all``. The
slice kept release 1.1's six survivors (20, 29, 97, 106, 108, 109), the
ingest's configuration is release 1.1's (survivor 4), and the top's
survivors are 10, 90, 96 and 108; its 29 is now caught by ``chase_all``.
``runs/mutants_1_2.rst`` gives the cause of each and the proof of the top's
96. No mutant of the draw lies in the AIS logic.
