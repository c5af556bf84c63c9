.. ----------------------------------------------------------------------------
.. signoff_9.rst : closing sign-off of release 1.3, run signoff-9
.. ----------------------------------------------------------------------------

=======================================
Closing sign-off of release 1.3
=======================================

1. Runs
=======

The run is ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_CORES=15``
in a clean clone of commit e38739d beside the working checkout, with an empty
build folder. A first start at commit 7ef5c2f was stopped during the
partitions' sign-off runs, because the top's floorplan check failed its spare
reach on the working tree's layout (``runs/spares_1_3.rst``, section 3).

=========  =======  =============  ==============================================
Run        Commit   Time           Result
=========  =======  =============  ==============================================
signoff-9  7ef5c2f  17:14 - 17:20  stopped by hand, the top's spares to be fixed
signoff-9  e38739d  17:38 - 19:27  23 of 24 steps; SIGNOFF PASS at emux_slice
                                   and emux_ingest, SIGNOFF FAIL at emux
=========  =======  =============  ==============================================

The release runs ``signoff run signoff/<level>.toml --release`` of the two
partitions ran on the same build from 18:41, beside the top's run, and both
gave ``SIGNOFF PASS``. The top's release run was not made, since its closing
run failed.

2. Verdicts
===========

The verdicts were these::

    SIGNOFF PASS emux_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL emux (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS emux_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (release)
    SIGNOFF PASS emux_ingest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (release)

The top's failure::

    FAIL  electrical   7 of 13 items passed, 42 s
          fail slew/func/SS: 2 pins over; worst u_ingest/scan_out[3] 0.4019 ns (at most 0.32),
          wire5655/A 0.4019 ns (at most 0.32)

The same two pins fail at every mode and corner (0.355 ns at FF). The top's
buffer ``wire5655`` stands at (314.06, 231.93) um, right below the ingest's
south edge, so the slew comes from inside the ingest. There, the net of the
port ``scan_out[3]`` is driven by ``rebuffer6975`` near x = 253 um, about
100 um from the port's pin in the ingest's south segment (x = 145 to 150 um).
The ingest's own sign-off passed with its port budget's load, and only the
top's flat read sees the slew at the pin. The fix is on the ingest's side (a
buffer at the scan output ports, or the chain's last stage placed toward its
pin), followed by the top's layout and sign-off again. It was not made in this
session.

3. Figures
==========

The figures are given in the following table, printed by
``scripts/run_figures.py`` from the reports and the routed DEFs. TNS is 0 in
every mode and corner.

============================  ============  ===========  ============
Figure                        emux_slice    emux_ingest  emux
============================  ============  ===========  ============
Verdict                       PASS          PASS         FAIL
Setup WNS, func SS (ps)       +44.7         +17.1        +148.5
Setup WNS, func FF (ps)       +170.1        +95.7        +287.0
Setup WNS, shift SS (ps)      +9044.7       +9017.1      +345.6
Setup WNS, shift FF (ps)      +9170.1       +9095.7      +609.3
Hold WNS, func SS (ps)        +20.1         +26.3        +28.9
Hold WNS, func FF (ps)        +9.9          +9.0         +12.8
Hold WNS, shift SS (ps)       +20.1         +26.3        +28.9
Hold WNS, shift FF (ps)       +9.9          +9.0         +12.8
Timed endpoints               57,862        55,442       13,444
Clock latency, skew (ps)      257.0, 33.4   207.6, 45.5  445.6, 52.3
Router markers                0             0            0
DRC violations                0             0            0
Static drop (%)               0.27          0.51         1.03
Power, workload (mW)          35.31         42.71        191
Cells, synthesis              62,067        29,339       5,101
Cells, placed                 76,755        48,201       13,564
Utilization (%)               57.33         65.83        77.65
Lines, branches (%)           99.56, 96.68  100, 100     99.22, 97.16
Mutants, all and control (%)  93.33, 80.00  96.67, 100   96.67, 85.00
SLVT share (%)                11.3          3.4          0.7
============================  ============  ===========  ============

Against signoff-8 (``runs/signoff_8.rst``), the slice's setup at SS went from
+48.5 to +44.7 ps and its hold at SS from +29.5 to +20.1 ps. The hold path is
a chain stage, ``u_fifo.queue_valid[1]`` to the scan input of
``u_fifo.queue_trib[28]``, whose capture clock arrives 38 ps after the launch
through one more buffer level of the new tree. The ingest's setup at SS went
from +20.7 to +17.1 ps and at FF from +106.5 to +95.7 ps. Both worst paths are
now the feed outputs of slice 0 (``u_steer.g_slice[0].u_queue.feed_data[96]``
to ``feed0_data[96]``), launched on a gated clock 239 ps after the port and
driving the pin at the west end of the north edge through two buffers
(122 ps); release 1.2's worst path, ``feed_ready`` to the queues' clock gates,
is no longer the worst. A placement bound that draws slice 0's feed registers
toward their pins is the fix at the cause, not tried. The top's setup rose
from +87.9 to +148.5 ps and its hold at FF from +4.2 to +12.8 ps, with the new
layout of its own logic. Every level is new from placement on, since the
spares are placed after global placement.

4. Own checks
=============

Every own check passed: the floorplan and Vt share of each level (spares
included), the pin order, the scan flush of every chain, reset from X,
latency, the gate-level self-tests, flat timing, flat drop (``FLAT IR
PASS``), the hand-off model, the model and abstract checks and the views'
self-test.

5. Mutants, second draw
=======================

The mutant check was run once more at each level with ``--seed 2``
(``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants
--seed 2 -j 3``, in a clone of commit 7ef5c2f, whose RTL and bench equal
e38739d's). The counts against the bars of 85% and 70% are given in the
following table, beside the closing run's first draw.

===========  ======================  ======================
Level        First draw (signoff-9)  Second draw
===========  ======================  ======================
emux_slice   28 of 30, 16 of 20      23 of 30 (fails), 16 of 20
emux_ingest  29 of 30, 20 of 20      25 of 30 (fails), 11 of 20 (fails)
emux         29 of 30, 17 of 20      25 of 30 (fails), 18 of 20
===========  ======================  ======================

The second draw fails the bar at every level. The ingest's survivors lie in
``ingest_lookup.sv`` line 147 (valid and primed bits of flows that the bench
never writes), ``rd_rate[15]``, ``written_old[19]``, ``held[7]`` and bit 12 of
``HDR_CRC_ERRS``, which a sweep over all 512 flows and more than 4096 bad
headers would reach; such a bench case exists in a scratch copy and was not
taken in or run. The slice's and the top's survivors lie mostly in
``slice_fifo.sv`` (lead and wait registers, reset terms) and in
``slice_scatter.sv`` and ``slice_gmp.sv``. None was killed or proved
equivalent in this session. The full lists are in the runs' ``mutants.csv``,
which are not kept.
