.. ----------------------------------------------------------------------------
.. own_checks_faults.rst : own checks run on deliberately bad inputs
.. ----------------------------------------------------------------------------

===================================
Own checks against bad inputs
===================================

1. Run
======

Each of the project's own layout checks was run once on a copy of a placed
DEF with one deliberate fault, to show that it fails. The copies were made by
hand in a scratch folder from the placements of run place-3 and are not kept.

2. Results
==========

The following table gives the fault planted in each copy and what the check
printed. Every check exited with status 1, and passed on the unmodified DEF.

=========================  ==========================================  ==============================================================
Check                      Fault                                       Output
=========================  ==========================================  ==============================================================
``check_floorplan.py``     slice bank ``u_bank0`` turned from MY       ``FAIL  macros:orientation  west to east N N FN N``
                           (FN) to R0 (N)
``check_pin_order.py``     top pins ``odu0_data[0]`` and               ``position 0: odu0_data[1] where odu0_data[0] belongs``
                           ``odu0_data[1]`` swapped
``check_vt.py``            every RVT cell of the ingest renamed to     ``fail: SLVT 90.9% of 34918 cells, limit 28%``
                           its SLVT twin
=========================  ==========================================  ==============================================================

The testbench's own checks were shown to fail in the same way, each on a
scratch copy of the bench with one expected value changed (a client byte, a
JC CRC, the latency, several counters by one, a read-back field, the PSI
port). Every such copy ended in ``BENCH FAIL``.

3. Not checked
==============

The faults are not planted automatically, so a later change to a check is not
held to them.
