.. ----------------------------------------------------------------------------
.. release_1_1.rst : release 1.1, the release runs and the hand-off
.. ----------------------------------------------------------------------------

=======================================
Release 1.1
=======================================

1. Runs
=======

Release 1.1 was judged on the build of the closing run signoff-7
(``runs/signoff_7.rst``), in its clean clone beside the working checkout,
by ``signoff run signoff/<level>.toml --release``, the partitions first and
the top after them, as ``make signoff`` orders them. Each run had its own
output folder under ``build/release/``, and each read ``runs/signoff.csv`` as
the closing run had recorded it in the clone.

=============  ==========  =============  ======================================
Level          Commit      Time           Command
=============  ==========  =============  ======================================
emux_ingest    4e09b63     23:13 - 23:25  ``signoff run signoff/emux_ingest.toml
                                          --release -j 8``
emux_slice     4e09b63     23:36 - 00:01  ``signoff run signoff/emux_slice.toml
                                          --release -j 8``
emux           4e09b63     00:20 - 01:01  ``signoff run signoff/emux.toml
                                          --release -j 15``
=============  ==========  =============  ======================================

The ingest's run went beside the slice's closing run, the slice's beside
the top's closing run and the top's beside the own checks and the hand-off.
The slice's first release run (23:27) crashed when the disk filled at 23:35
(``errno=28`` writing a DRC window) and was run again from the start. The
clone held the figures that signoff-7 had recorded in ``runs/signoff.csv``,
its one change against 4e09b63, committed after the run.

2. Verdicts
===========

The last lines of the three runs::

    SIGNOFF PASS emux_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars the record check compares each run's main figures with
``runs/signoff.csv``; it passed at every level (17 of 17 items at each
partition, 18 of 18 at the top). ``signoff/pending`` holds no sign-off row, so nothing
was open.

3. Own checks
=============

The own checks are those of ``make signoff`` in signoff-7, on the same
build (``runs/signoff_7.rst``, section 3).

4. Hand-off
===========

``make handoff`` built ``build/handoff/`` (24 files and ``MANIFEST.txt``)
from signoff-7's build, in the same clone. The manifest names source
commit 4e09b63 with the recorded ``runs/signoff.csv`` as its local change, and
states that the top's sign-off run judged this GDS (verdict PASS). It holds
``emux.gds`` with both partitions merged, ``emux.lef``, the timing models
``emux_slow``, ``_typical`` and ``_fast.lib``, the netlists of all three
levels, the SPEF of every level and corner, the constraints of every level
in ``func`` and ``shift``, and ``north_pins.txt`` (equal to
``doc/north_pins.txt``).

5. Earlier attempt
==================

The release runs first went on the build of signoff-5, whose routed DEFs
equal signoff-7's. The ingest's (21:42 - 21:56) and the slice's (21:52 -
22:28) gave ``SIGNOFF PASS`` (29 passed each). The top's was killed by the
machine's memory limit at 22:55, when it ran beside signoff-7's layouts and
a run of the continuous integration's checks, and gave no verdict. The
release of record is that of section 1.
