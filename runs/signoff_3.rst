.. ----------------------------------------------------------------------------
.. signoff_3.rst : closing sign-off signoff-3, cut off by a machine stop
.. ----------------------------------------------------------------------------

=======================================
Closing sign-off signoff-3
=======================================

1. Run
======

Run signoff-3 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
placed beside the working checkout, so that the lock check compares the
locked limits. The clone's build folder started empty at commit 5b1ff16. The
run was started three times in the same clone, and the clone was moved
forward twice with ``git pull``; every stage whose inputs did not change was
kept, as the build keys each stage on the content of its inputs.

================  =======  ====================================================
Start             Commit   What happened
================  =======  ====================================================
07:28             5b1ff16  Under ``make -j 2`` the slice's fill-cell step started
                           before detailed routing had written its database
                           (``ORD-0007``), and the top then missed the slice's
                           views. Fixed in 22a0f36: every flow call and each
                           level's make run with ``-j1``.
07:40             22a0f36  The three layouts were built. The partitions' routed
                           DEFs are byte for byte those of signoff-2. The two
                           partitions' runs started side by side, and two
                           release runs of the partitions were started beside
                           them in the same build by hand. Four runs at once
                           ran the machine (47 GB) out of memory: the kernel
                           stopped the slice's run at 07:53 and the top's run at
                           08:10. The ingest's run passed. The second pair of
                           runs was the cause, not the Makefile.
08:26             22a0f36  The slice's run, alone with the release runs and at
                           8 threads, passed. The top's run followed and failed
                           its drop check at 2.15% (section 3), with every
                           other check that had ended passing (DRC, LVS,
                           levels, goals and record had not). It was stopped at
                           09:50 to change the top's grid (c0adc30).
09:50             c0adc30  The top was laid out again (the partitions' inputs
                           did not change and they were not rebuilt), then the
                           top's run. By 10:20 it had passed every check up to
                           and including the drop check; mutants, DRC, LVS,
                           levels, goals and record were still running, and
                           the top's release run had been started beside it.
10:40             c0adc30  The machine was shut down. Every run ended and the
                           build folders, with their reports and logs, were
                           lost. Nothing of this run can be shown from its
                           reports any more.
================  =======  ====================================================

Run signoff-3 is therefore incomplete: it gave no verdict at the top. The
closing run is signoff-4 (``runs/signoff_4.rst``), rebuilt from an empty
build folder. The figures below were read from the reports while they still
existed and are kept only because they explain the top's grid change; no
table of the README rests on them.

2. Verdicts seen before the build was lost
==========================================

==============  ==========  ===================================================
Level           Commit      Verdict and figures
==============  ==========  ===================================================
emux_ingest     22a0f36     SIGNOFF PASS (28 checks passed); release run
                            SIGNOFF PASS (29 checks passed)
emux_slice      22a0f36     SIGNOFF PASS, with the figures of signoff-2: setup
                            +33.2 ps, hold +11.7 ps (func), drop 0.31%,
                            35.22 mW, 80,560 cells, utilization 61.62%, SLVT
                            16.8%; release run SIGNOFF PASS (29 checks passed)
emux            22a0f36     drop FAIL at 2.15% (VDD) and 1.82% (VSS); every
                            other check up to and including the mutants passed
emux            c0adc30     every check up to and including the drop check
                            passed; the rest was cut off (section 1)
==============  ==========  ===================================================

3. The top's static drop
========================

signoff-2 read 3.39% (VDD) and 3.83% (VSS) at the ingest, against 1.7%. The
drop analysis of the sign-off command draws each partition's whole current at
the partition's vertical centre line, on each of its M6 supply pins: the
voltage file lists each partition at its centre (the ingest at 298.08,
262.44 um), and the largest currents of the solution run along the ingest's
M6 pins from x = 298.08 um to the nearest M7 strap, 2.8 um west, about 5 mA
on each. Two changes to the top's grid followed, each judged by the top's
drop check on the relaid top.

===========================================  ===========  ==========  ==========================
Top grid                                     VDD          VSS         Run
===========================================  ===========  ==========  ==========================
M7 pairs at 10.368 um from each partition's  3.39%        3.83%       signoff-2
origin, M8 17.28 um, M9 20.736 um
an M7 pair on each partition's centre line   2.15%        1.82%       signoff-3, on 22a0f36
(1c7a206)
M8 pairs every 5.76 um, M9 pairs every       0.88%        0.84%       drop check in the working
10.368 um, 57 pin shapes a rail (c0adc30)                             build
===========================================  ===========  ==========  ==========================

With the centre pair, the ingest's 60 mA rose through only three M8 straps,
14 mA each, into M9 straps 20.7 um apart. M8 and M9 carry supply only and no
signal.

A first check of 1c7a206 in the working build read 0.54% and 0.75%, and the
grid change was committed on it. That check had not found partition runs on
the same GDS (the working build's partition GDS differed from the copied
runs' in their time stamps), so it counted the partitions only at the power
their Liberty views state. The run of signoff-3 showed the error. The check
of c0adc30 was run with the clone's partition build and runs copied in, and
its power check printed that each partition counted with its own run's
power (35.22 and 42.47 mW).

The drop check's model of a partition is a load on its centre line. In the
chip a partition's current enters over all of its M7 connections, so the
figure is taken at a point that the grid was shaped for. This is listed
among the weaknesses in the README.

4. What failed or went unchecked
================================

* The top gave no verdict: DRC, LVS, levels, goals and record of the top's
  run on c0adc30 never ended, and neither did its release run.
* The own checks of ``make signoff`` did not run on this build.
* The drop figures of c0adc30 (0.88% and 0.84%) come from a drop check in
  the working build with the partitions' runs copied in, not from a run of
  ``make signoff``; signoff-4 gives the figure of record.
