.. ----------------------------------------------------------------------------
.. release_1_3.rst : release 1.3, its rebuild, the release runs and the hand-off
.. ----------------------------------------------------------------------------

=======================================
Release 1.3
=======================================

1. Runs
=======

Release 1.3 was signed off by the closing run signoff-10 at commit 63bb1ee
(``runs/signoff_10.rst``), whose build was not kept. Run signoff-11 built it
again, ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=15`` in a
clean clone of commit a0c5e1b with an empty build folder. Commit a0c5e1b
differs from 63bb1ee in documents and run records only. The release runs,
``signoff run signoff/<level>.toml --release``, and ``make handoff`` then
ran on signoff-11's build in the same clone, the partitions first and the top
after them, each release run with its own output folder under
``build/release/``.

===============  ==========  =============  ========================================
Run              Commit      Time           Command
===============  ==========  =============  ========================================
signoff-11       a0c5e1b     18:13 - 19:41  ``make signoff SIGNOFF_ARGS=--record
                                            THREADS=8 SIGNOFF_CORES=15``
emux_slice       a0c5e1b     19:44 - 20:19  ``signoff run signoff/emux_slice.toml
                                            --release -j 7``
emux_ingest      a0c5e1b     19:44 - 20:00  ``signoff run signoff/emux_ingest.toml
                                            --release -j 7``
emux             a0c5e1b     20:08 - 21:12  ``signoff run signoff/emux.toml
                                            --release -j 8``
handoff          a0c5e1b     20:28 - 20:30  ``make handoff``
===============  ==========  =============  ========================================

2. signoff-11 against signoff-10
================================

All 26 steps of ``make signoff`` passed, and the three sign-off runs ended::

    SIGNOFF PASS emux_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` each run writes its main figures into ``runs/signoff.csv``.
The file came out unchanged against the one that signoff-10 recorded: each of
the 15 figures of each partition and the 16 of the top, wire length, cell
area, power, setup and hold slack among them, equals signoff-10's within the
six digits that the file keeps. The figure table of ``runs/signoff_10.rst``,
section 4, is therefore also signoff-11's, and flat timing gave the same
setup +54.1 ps and hold +20.7 ps at SS, and setup +278.1 ps and hold +7.9 ps
at FF.

3. Verdicts of the release runs
===============================

The last lines of the three runs::

    SIGNOFF PASS emux_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars the record check compares each run's main figures with
``runs/signoff.csv``; it passed at every level (17 of 17 items at each
partition, 18 of 18 at the top), and the goals passed. ``signoff/pending``
holds no sign-off row, so nothing was open.

4. Hand-off
===========

``make handoff`` built ``build/handoff/`` (24 files and ``MANIFEST.txt``)
from signoff-11's build in 1 minute 53 seconds. The manifest names source
commit a0c5e1b and states that the top's sign-off run judged this GDS
(verdict PASS). It holds ``emux.gds`` with both partitions merged,
``emux.lef``, the timing models ``emux_slow``, ``_typical`` and
``_fast.lib``, the netlists of all three levels, the SPEF of every level and
corner, the constraints of every level in ``func`` and ``shift``, and
``north_pins.txt``, equal to ``doc/north_pins.txt``.

5. Datasheet figures
====================

``make datasheet-figures RUN=signoff-11`` printed the figures of the
integration datasheet's sections 1 to 6 from this build. Against signoff-8
of release 1.2, the fabric's setup at the pins moved from -6.6 to -41.2 ps
at SS, the ``clk`` insertion delay at the top's registers from 435.0 to
445.3 ps at SS, and the slice's chains grew to 3555 and 3556 flip-flops with
the six lead word registers. The top's chains now end inverted. The model
check's largest difference was 0.8 ps (``odu1_mfs``, clock to output at TT),
within its tolerance of 5 ps.

6. Continuous integration
=========================

``.ci/run`` ran in a clean clone of commit c09ce4b, with an empty build
folder, alone on the machine, from an environment holding only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and a ``HOME`` that does not
exist (``.ci/run`` makes its own empty one): 13 steps passed and none failed,
in 797 seconds.
