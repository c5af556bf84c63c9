.. ----------------------------------------------------------------------------
.. signoff_12.rst : make signoff from a clean clone with a pytest-only python3
.. ----------------------------------------------------------------------------

=======================================================
Run signoff-12: sign-off with a pytest-only interpreter
=======================================================

1. Purpose
==========

``make signoff`` had stopped at its prerequisite check, before any layout,
when ``python3`` on PATH was a virtual environment holding pytest only, as
the one that ``.ci/run`` made: numpy, which the flat drop checks import, was
missing there. ``make signoff`` now makes its own environment,
``build/python-env``, from ``requirements.txt`` and runs every step on it
(README, section 3). Run signoff-12 ran it in that same environment.

2. Run
======

=============  =========================================================
Item           Value
=============  =========================================================
Commit         a4a0de9, in a clean clone with an empty build folder
Command        ``make signoff``, with the Makefile's defaults
               (``THREADS=8``, ``SIGNOFF_CORES=15``, no ``--record``)
Environment    ``PATH`` led by ``build/ci-env/venv/bin``, a virtual
               environment of ``python3`` holding pytest 9.2.0 and no
               numpy; ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, ``TERM``,
               ``TMPDIR`` and an empty ``HOME``; alone on the machine, after
               the local ``.ci/run`` of section 4 had ended
Time           15:17 to 16:55 on 2026-12-24, 1 hour 38 minutes
=============  =========================================================

The run first made ``build/python-env`` (numpy 2.4.6 and pytest 9.2.0 from
PyPI), and the prerequisite check on that interpreter found every package
and command that it looks for.

3. Result
=========

All 26 steps of ``make signoff`` passed (``26 passed, 0 failed``), the own
checks included, and the three sign-off runs ended::

    SIGNOFF PASS emux_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emux: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's main figures with ``runs/signoff.csv``
and passed, 17 of 17 items at each partition and 18 of 18 at the top. Each
of the 46 recorded figures equals the run's own within the six digits that
the file keeps, so signoff-12 repeats signoff-10 and signoff-11: setup at SS
+54.2, +26.1 and +86.7 ps and hold at FF +10.1, +7.6 and +8.0 ps at the
slice, the ingest and the top, power 193.2 mW, and SLVT 16.0%, 3.5% and
0.9%. The flat drop check, whose numpy had been missing, passed, and its
self-test was seen to fail on its planted faults.

The prerequisite check still fails on an interpreter without numpy:
``scripts/check_prereqs.py``, run on a pytest-only environment made for the
test, listed ``Python package numpy`` for it and exited with 1.

4. Continuous integration
=========================

``.ci/run``, which now installs ``requirements.txt`` into its environment,
ran in a clean clone of commit a4a0de9 with an empty build folder, from an
environment holding ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``,
``TERM``, ``TMPDIR`` and a ``HOME`` that does not exist: 13 steps passed and
none failed, 15:03 to 15:17.
