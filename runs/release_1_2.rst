.. ----------------------------------------------------------------------------
.. release_1_2.rst : release 1.2, the release runs and the hand-off
.. ----------------------------------------------------------------------------

=======================================
Release 1.2
=======================================

1. Runs
=======

Release 1.2 is release 1.1's ingest with the ECO'd slice and top
(``runs/eco_1_2.rst``). It was judged on the build of the closing run
signoff-8 (``runs/signoff_8.rst``), in its clean clone beside the working
checkout, by ``signoff run signoff/<level>.toml --release`` at the three
levels of the released design, the partitions first and the top after them.
Each run had its own output folder under ``build/release/``, and each read
``runs/signoff.csv`` as the closing run had recorded it in the clone.

===============  ==========  =============  ========================================
Level            Commit      Time           Command
===============  ==========  =============  ========================================
emux_slice_ais   aaa4fbe     05:09 - 05:40  ``signoff run signoff/emux_slice_ais.toml
                                            --release -j 6``
emux_ingest      aaa4fbe     05:19 - 05:32  ``signoff run signoff/emux_ingest.toml
                                            --release -j 6``
emux_ais         aaa4fbe     05:38 - 06:24  ``signoff run signoff/emux_ais.toml
                                            --release -j 12``
===============  ==========  =============  ========================================

The slice's run started as the closing run's last sign-off run, the ECO'd
top's, was finishing, and went on beside the own checks, the ingest's run
and ``make handoff``. The top's run started once the slice's was in its last
checks. The clone held the figures that signoff-8 had recorded in
``runs/signoff.csv``, its one change against aaa4fbe, committed after the run.

2. Verdicts
===========

The last lines of the three runs::

    SIGNOFF PASS emux_slice_ais: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS emux_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux_ais: 31 passed; not applicable: antenna, rebuilt, faults

At the release bars the record check compares each run's main figures with
``runs/signoff.csv``; it passed at every level (17 of 17 items at each
partition, 18 of 18 at the top). The ECO'd levels' frozen checks and goals passed
again. ``signoff/pending`` holds no sign-off row, so nothing was open.

3. Own checks
=============

The own checks are those of ``make signoff`` in signoff-8, on the same build
and on the released design (``runs/signoff_8.rst``, section 3).

4. Hand-off
===========

``make handoff`` built ``build/handoff/`` (24 files and ``MANIFEST.txt``)
from signoff-8's build, in the same clone, from the released levels
(``emux_ais``, ``emux_slice_ais``, ``emux_ingest``) under the block's own
names. The manifest names source commit aaa4fbe with the recorded
``runs/signoff.csv`` as its local change, and states that the top's sign-off
run judged this GDS (verdict PASS). It holds ``emux.gds`` with both
partitions merged, ``emux.lef``, the timing models ``emux_slow``,
``_typical`` and ``_fast.lib``, the netlists of all three levels, the SPEF of
every level and corner, the constraints of every level in ``func`` and
``shift``, and ``north_pins.txt`` (equal to ``doc/north_pins.txt``). The LEFs
of the ECO'd slice and of the ECO'd top equal release 1.1's.
