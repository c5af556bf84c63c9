.. ----------------------------------------------------------------------------
.. release_1_0.rst : release 1.0, the release runs and the hand-off
.. ----------------------------------------------------------------------------

=======================================
Release 1.0
=======================================

1. Runs
=======

Release 1.0 was judged on the build of the closing run signoff-4
(``runs/signoff_4.rst``), in its clean clone beside the working checkout,
by ``signoff run signoff/<level>.toml --release``, the partitions first and
the top after them, as ``make signoff`` orders them. Each run had its own
output folder under ``build/release/``.

=============  ==========  =============  ======================================
Level          Commit      Time           Command
=============  ==========  =============  ======================================
emux_ingest    ce57c37     11:34 - 11:51  ``signoff run signoff/emux_ingest.toml
                                          --release -j 8``
emux_slice     ce57c37     11:51 - 12:53  ``signoff run signoff/emux_slice.toml
                                          --release -j 8``
emux           86d36a8     12:53 - 13:58  ``signoff run signoff/emux.toml
                                          --release -j 15``
=============  ==========  =============  ======================================

The partitions' release runs ran beside the top's closing run of signoff-4.
Between ce57c37 and 86d36a8 only the record of the top's figures
(``runs/signoff.csv``, written by the closing run), the run records and
the make target ``grt-capacity`` changed; the sign-off configurations, the
sources, the constraints and the layouts did not.

2. Verdicts
===========

The last lines of the three runs::

    SIGNOFF PASS emux_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars the record check compares each run's main figures with
``runs/signoff.csv``; it passed at every level (17 of 17 items at each
partition, 18 of 18 at the top). ``signoff/pending`` holds no sign-off
row, so nothing was open.

3. Own checks
=============

The own checks are those of ``make signoff`` in signoff-4, on the same
build: all 18 passed (floorplan and SLVT share at every level, north-edge
pin order, scan flush, four-state reset in all orders, latency, the
gate-level self-test, flat timing, flat drop and its self-test, the top's
timing model, the model check, the abstract check and their self-test).
Their figures are in section 3 of ``runs/signoff_4.rst``.

4. Hand-off
===========

``make handoff`` in the clone built ``build/handoff/`` from the same build
(its manifest names commit f09c17c, whose layout inputs are those of
ce57c37), with 24 files:

* ``emux.gds``, the assembled GDS with both partitions merged, which the
  manifest states the top's sign-off run judged (verdict PASS);
* ``emux.lef``, with 1,038 north-edge signal pins, 57 M9 stripes for each
  of ``VDD`` and ``VSS`` and the obstructions;
* ``emux_slow.lib``, ``emux_typical.lib`` and ``emux_fast.lib``, each
  written in a session with that corner only, from constraints without
  driving cells;
* the routed netlists of ``emux``, ``emux_slice`` and ``emux_ingest``, the
  SPEF of each level at each of the three corners and the SDC of each level
  in ``func`` and ``shift``;
* ``north_pins.txt``, equal to the committed ``doc/north_pins.txt``.

The model check (1.2 ps at worst against 5 ps) and the abstract check
(1,038 north pins, equal to the DEF's and to the pin list, in the
neighbor's order) passed in signoff-4, and each failed on its planted
faults (``make view-self-test``).

5. What was not run
===================

* The own checks were not repeated after the release runs; they ran once,
  in signoff-4, on the same build.
* The sign-off DRC checks a sample of each die: the top on 372 of its 1,860
  windows of 10 um, the slice on 62 of 308 and the ingest on 36 of 174, in
  each of the closing and release runs. Markers of the rules that the
  kit's stock blocks break too (13 rules at the top, 392,359 markers) are
  counted and not judged.
* The memories are black boxes in the GDS (abstracts only): DRC takes them
  as their LEF pins, and LVS does not look inside them.
* The kit has no LVS deck; the LVS check traced metal and vias to the
  cells' pins and extracted no device.
* The memories have a typical view and an assumed power only, so every
  figure through them is an estimate.

6. Further DRC draws
====================

After the release runs, the sign-off DRC was run again on the same build
with other draws of windows (``signoff run signoff/<level>.toml --only drc
--seed N``; a run with ``--only`` is no sign-off and ends SIGNOFF PARTIAL).
Each draw checks as many windows as the sign-off's own; how many windows
the draws share was not counted.

=============  ====  ============================  ==========================
Level          Seed  Windows checked               DRC
=============  ====  ============================  ==========================
emux           2     372 of 1,860                  PASS, 3 of 3 items
emux           3     372 of 1,860                  PASS, 3 of 3 items
emux_slice     2     62 of 308                     PASS, 3 of 3 items
emux_ingest    2     36 of 174                     PASS, 3 of 3 items
=============  ====  ============================  ==========================

The markers in rules that stock blocks break too, counted and not judged,
were 398,562 (13 rules) and 395,097 (14 rules) in the top's two draws,
51,588 (11 rules) at the slice and 26,566 (12 rules) at the ingest.
