.. ----------------------------------------------------------------------------
.. equivalence_1_3.rst : release 1.3's source against release 1.2's patch
.. ----------------------------------------------------------------------------

==========================================
Equivalence of release 1.3's source
==========================================

1. What was run
===============

Release 1.3's source (commit 1347237) holds release 1.2's ``MAINT`` register
and ODU4-AIS, taken from the ECO patch. Its synthesis was compared with
release 1.2's patched synthesis at the slice and at the top, by the
equivalence checker in strict mode with registers paired by name, through
``tools/eco_points.py``, the ECO stage's points step. A run that finds no
register whose next state differs and no register without a partner lists
no points. The syntheses were made with the released settings in two
worktrees on empty builds:

==========  ============================================  ==============================================
Side        Commit and command                            Netlist
==========  ============================================  ==============================================
golden      562d9e2, ``make LEVEL=emux_slice_ais synth``  the ECO stage's patched synthesis of release
            and ``make LEVEL=emux_ais synth``             1.1's RTL with ``eco/ais.patch``
revised     1347237, ``make LEVEL=emux_slice synth``      the source's synthesis, the top without
            and ``make LEVEL=emux synth``                 partition views
release     the closing run's build of release 1.3        the top's synthesis with the partitions'
                                                          routed views, as released
==========  ============================================  ==============================================

The partitions and the SRAM macros are boxes, compared at their pins. The
slow-corner libraries of each level were given, with the partitions' slow
views at the top.

2. Results
==========

The verdicts are given in the following table.

=====================  ==========  ==========  ===============  ========  =========  ======
Comparison             Verdict     Registers   Compare points   Outputs   Box pins   Points
=====================  ==========  ==========  ===============  ========  =========  ======
slice, revised         equivalent  14,155      29,134           169       556        0
top, revised           equivalent  2,138       6,773            581       1,906      0
top, release           equivalent  2,138       6,773            581       1,906      0
=====================  ==========  ==========  ===============  ========  =========  ======

Every register was paired, none renamed or unpaired, and the checker's
certificate was accepted in each run. The report's lines for the slice::

    compare_points_compared 29134, sat_result UNSAT, differences_found 0
    registers paired 14155, unpaired [0, 0], renamed 0
    Verdict: EQUIVALENT (exit 0) ... register by register, assuming boxes,
    compared at their pins alone: 4

The slice's netlists of the two commits are also identical byte for byte, as
are the two top netlists synthesized without views. The released top's
netlist, synthesized with the partitions' views, differs from those in its
text, so it was compared on its own (third row).

3. Not checked
==============

The top runs had the checker's control rule off, because the top holds two
clock domains (``clk`` and ``apb_clk``), so glitches on clocks and resets
were not looked for there. The slice run kept it on.
