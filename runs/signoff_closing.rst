.. ----------------------------------------------------------------------------
.. signoff_closing.rst : closing sign-off after the review findings F1 to F5
.. ----------------------------------------------------------------------------

======================================
Closing sign-off after findings F1-F5
======================================

1. Run
======

Run signoff-2 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ce73653, placed beside the working checkout so that the lock check
compares the locked limits. The clone's build folder started empty. Its three
layouts were built in the same clone first, by ``make final views`` for each
level from the same layout inputs (commit e72fe4d, which differs from ce73653
only in the testbench, the Makefile's sign-off targets and the documents), and
``make signoff`` found them current. The routed DEF of every level came out
byte for byte equal to the one built in the working checkout. A first start
of the run on commit 820580e was stopped after 13 minutes, when its design
check failed at both partitions::

    fail bench/inside: 9 places where the bench reaches inside the design: tb/emux_tb.sv:136 dut.u_slice0, ...

Two bench checks of finding F2 (``feed_ready`` never low, a bank's read wait)
read the slices' internal pins and were bound into ``slice_fifo``. Both were
removed (commit ce73653), and their consequences stay checked at the ports.

2. Sign-off figures
===================

The following table was printed by ``scripts/run_figures.py`` from the two
partitions' reports, with the SLVT share of each routed DEF and the overflow
of the first global-route pass from the flow's log. TNS is 0 in every mode
and corner. The top's run did not reach its end (section 2.1).

=================================  ============  ============
Figure                             emux_slice    emux_ingest
=================================  ============  ============
Verdict                            PASS          PASS
Setup WNS, func SS (ps)            +33.2         +41.7
Setup WNS, func FF (ps)            +152.2        +117.8
Setup WNS, shift SS (ps)           +9033.2       +9041.7
Setup WNS, shift FF (ps)           +9152.2       +9117.8
Hold WNS, func SS (ps)             +25.5         +21.1
Hold WNS, func FF (ps)             +11.7         +5.3
Hold WNS, shift SS (ps)            +25.5         +21.1
Hold WNS, shift FF (ps)            +11.7         +5.3
Timed endpoints                    57,854        55,442
Clock latency, skew (ps)           270.3, 31.9   206.6, 41.8
Router markers                     0             0
DRC violations                     0             0
Static drop (%)                    0.31          0.45
Power, workload (mW)               35.22         42.47
Cells, synthesis                   62,372        29,358
Cells, placed                      80,560        46,180
Utilization (%)                    61.62         60.14
Lines, branches (%)                99.33, 96.26  100, 100
Mutants, all and control (%)       90.00, 80.00  86.67, 90.00
SLVT share (%)                     16.8          5.6
Global-route overflow, first pass  714           1501
=================================  ============  ============

The verdicts were these::

    SIGNOFF PASS emux_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits beside the clone and passed at
every level, and the partitions' outline goals held (slice 29,561 of at most
29,600 um2, ingest 16,427 of 16,450 um2). The record check wrote the
partitions' figures to ``runs/signoff.csv``. The bench took 33.1 s of
simulation at the slice and 29.0 s at the ingest, with the two partitions'
runs side by side on the machine.

2.1 The top
-----------

The top's run started after the partitions' and passed lock, size,
placement, structure, design, equiv, parasitics, electrical, crossings, rtl,
slack, corners, grid, clocks, exceptions, bench, constrained, sdc, power,
gatesim, macros, coverage, routing and mutants (two survivors of 30 and three
of 20, against 27 of 30 and 16 of 20 caught in signoff-1b). Its power check now counts each
partition copy with the power of its own run::

    note: each emux_slice counts with the 35.22 mW of its own run
    note: each emux_ingest counts with the 42.47 mW of its own run

With those currents the top's static drop fails::

    FAIL  ir           0 of 2 items passed, 947 s
            fail drop/VDD: 3.3906 % (at most 1.7), 23.7 mV at u_ingest (298.08, 262.44)
            fail drop/VSS: 3.8307 % (at most 1.7), 26.8 mV at u_ingest (298.08, 262.824)

A run of the top's power and drop checks earlier in the session, before the
partitions' runs existed, counted the partitions only as their Liberty views
state them (4.7 mW in all) and read 0.57% and 0.67%. The top's grid, fed
over its 29 M9 pin shapes of each rail, is therefore not sized for about
183 mW of partition current, and the worst point lies at the ingest, the
partition farthest from the supply's straps along the north edge. The row
``emux:ir`` in ``signoff/pending`` holds it. The fix is in the top's grid
(wider or denser M8 and M9 straps over the partitions, more connections onto
the partitions' supply pins) and is judged by the top's drop check before
the next whole run.

The session ended while the top's DRC and LVS checks were still
running, so the top has no verdict of signoff-2, its figures were not
recorded, and the own checks of ``make signoff``, which follow the top's
run, did not run on this build.

3. Findings and their figures
=============================

The following table gives each finding's figure before and after. The
before figures are those of signoff-1 or of the failing test named.

==========  ===============================================  ==================================  ===================================
Finding     Figure                                           Before                              After (signoff-2)
==========  ===============================================  ==================================  ===================================
F1          four-state reset, top, both pins together        fail, lanes unknown                 pass, all three orders (top routed with F1)
F1          ``core_reset``, first access after both resets   pslverr 0 (core already out of      pass (pslverr 1, core held)
                                                             reset)
F2          ``bursts``, 52 gaps of 1 behind a gap of 8       4 cells lost at the queue           no cell lost
F2          ``bursts``, recentre with gaps pending           3 cells lost at the queue           no cell lost
F2          slice cells and registers at synthesis           56,326 and 12,966                   62,372 and 14,054
F2          slice setup, func SS                             +39.7 ps                            +33.2 ps
F2          slice hold, func FF                              +9.6 ps                             +11.7 ps
F2          slice utilization, SLVT share                    57.9%, 15.9%                        61.6%, 16.8%
F3          bench simulation at the slice                    43.3 s, 558,622 cycles              33.1 s, about 377,000 cycles
F3          mutants, slice                                   26/30, 15/20                        27/30, 16/20
F3          mutants, ingest                                  29/30, 18/20                        26/30, 18/20
F3          mutants, top                                     27/30, 16/20                        2 and 3 survivors of 30 and 20
F4          planned cells, slice, ingest, top                24,000, 20,000, 10,000 (estimate)   62,372, 29,358, 5,088
F5          changes reviewed before their RTL                none                                2 (C1 to C10 of the design review)
==========  ===============================================  ==================================  ===================================

F1 is the hold of a core reset in progress until the APB domain's reset has
acted (commit d058af5). F2 is the faster zero engine with eight gap entries
per tributary (commit b446793), whose new logic explains the slice's 6.5 ps
less setup slack: the worst path now runs from the lead word registers
through the oldest-first select to a bank's write data. The slice's power
rose from 31.34 to 35.22 mW, because the new workload carries client data
in most of its frames (F3) and because of the engine. F3 cut the bench's
idle cycles with every case kept (commit e72fe4d), and later cases for F2's
mutants added about 1.3% (commit 522faed). F4 moved the plan of record to the
synthesized sizes (commit 3fc8fbe).

The ingest's mutants fell from 29 to 26 of 30, still above the bar of 85%.
Two of the new survivors (``take`` of a cell queue stuck at 1, and the test
enable of a queue's link clock gate stuck at 1) can act only while a slice
holds ``feed_ready`` low, which F2 leaves to traffic beyond the burst bound.
The third (bit 1 of the written slice field of a flow table write stuck at
0) was caught by the bench before F3 and is not yet explained. All three
are listed in the README and need better tests.

4. Congestion
=============

In signoff-1 the first global-route pass left overflow of 205 (slice), 1501
(ingest) and 499 (top), which detailed routing cleared. Each level's
database before global routing was routed again with the flow's options,
once with the platform's 25% capacity adjustment on M2 to M7 and once with
the adjustment set to 0 on each layer (``set_global_routing_layer_adjustment
* 0`` keeps the 25%, the per-layer form does not). The first reproduced the
flow's congestion reports exactly, and the second left no overflow at any
level, with the following overflow per layer (tracks) against the derated
capacity.

=============  ===  ===  ===  ===  ===  ===  =====  ==============================
Level          M2   M3   M4   M5   M6   M7   Total  Wire length, derated and not
=============  ===  ===  ===  ===  ===  ===  =====  ==============================
slice          8    69   68   48   12   -    205    839,095 and 834,151 um
ingest         265  4    593  0    639  -    1501   478,746 and 472,022 um
top            38   133  61   107  33   127  499    241,268 and 238,576 um
slice, new     22   275  122  188  107  -    714    931,085 and 923,529 um
=============  ===  ===  ===  ===  ===  ===  =====  ==============================

The last line is the slice of signoff-2 with the new zero engine. Every
derated run ends with GRT-9010 ("exceed the adjusted capacity ... all have
free tracks"), so the overflow is only against the derated capacity. The
derating still pays: detailed routing from the derated guides finished in
27 s for the slice and 7 s for the top, against 48 s and 24 s from the
guides without it. The hot spots are the top of the slice's banks (bank 0's
north-west corner and the bank 0 to bank 1 channel), a mux cluster in the
slice, the ingest's strip under its register files, where the port buffers
of two feed links were legalized up to 47 um from their pins, and at the top
the two corners where the side channels meet the north strip (feed 3 and
slice 2's lanes in the east, feed 0 and slice 1's lanes in the west). At the
ingest the first detailed-routing pass leaves 6 markers on M4 at the west pin
edge of ``u_table3`` (161.12, 16.18 um), which its second pass clears.

5. Own checks
=============

The own checks did not run as part of signoff-2 (section 2.1). The
four-state reset check and the latency check were run by hand afterwards in
the working checkout, on routed netlists equal byte for byte to signoff-2's
and on the same RTL and bench. The reset check passed at every level and in
all three orders of the top's resets, order ``together`` included, which
failed in signoff-1 (``reset_outputs.py: 0 failures in 48 s  PASS``), and
the latency check gave 8 cycles on all four lanes (limit 9). Flat timing,
flat drop and the model check need the top's sign-off outputs and were not
run on this build.

6. What failed or went unchecked
================================

* The top's sign-off run of signoff-2 did not finish: its drop check fails
  (3.39% and 3.83% against 1.7%), and DRC, LVS, levels, goals and record
  had not ended when the session ended.
* The own checks of ``make signoff`` did not run on this build, and the
  hand-off (``make handoff``) and the release run were not made.
* The ingest's mutants fell from 29 to 26 of 30 (section 3).
* The eight gap entries of F2 rest on a timeline model, not a proof.
