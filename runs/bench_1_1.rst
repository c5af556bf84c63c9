.. ----------------------------------------------------------------------------
.. bench_1_1.rst : the bench of release 1.1, its mutants and its offsets
.. ----------------------------------------------------------------------------

=======================================
Bench of release 1.1
=======================================

1. What was run
===============

Release 1.1 answers the design review's findings G2 to G4 with
new directed cases in the bench. The RTL did not change. Every run below was
made in the working checkout on the RTL of release 1.0, with the sign-off
command's ``--only`` groups, each with its own output folder outside the
repository:

=================================  ============================================  ==========
Run                                Command                                       Time
=================================  ============================================  ==========
mutants before, slice              ``signoff run signoff/emux_slice.toml         14 min
                                   --only mutants -j 4``
mutants before, ingest             the same with ``signoff/emux_ingest.toml``    7 min
mutants before, top                the same with ``signoff/emux.toml``           21 min
bench after, slice                 ``signoff run signoff/emux_slice.toml         2 min
                                   --only design,bench -j 4``
mutants after, slice               as before, with the new bench                 9 min
mutants after, ingest              as before, with the new bench                 3 min
mutants after, top                 as before, with the new bench                 18 min
=================================  ============================================  ==========

The runs "before" used the bench of release 1.0, the runs "after" the bench
of this record (section 9 gives its one later edit). At most two of these runs went side
by side, beside the layout runs of the same machine. The mutant draw comes
from the RTL's text, so both sets of runs judged the same mutants.

2. Mutants before and after
===========================

The first table gives the counts of caught mutants, all and control, against
the bars (26 of 30 and 14 of 20) and against signoff-1 (section 2 of the
record of the first whole sign-off; the top's figures there are those of
signoff-1b).

============  ==================  ==================  ==================
Level         signoff-1           Before              After
============  ==================  ==================  ==================
emux_slice    26 of 30, 15 of 20  27 of 30, 16 of 20  28 of 30, 16 of 20
emux_ingest   29 of 30, 18 of 20  26 of 30, 18 of 20  29 of 30, 20 of 20
emux          27 of 30, 16 of 20  28 of 30, 17 of 20  28 of 30, 17 of 20
============  ==================  ==================  ==================

The second table gives the fate of each mutant that survived the closing run
of release 1.0 (the record of signoff-4, section 4, gives their full text).
"Killed" names the run and the first failure of the mutant's own sign-off
run after the change.

===========  ====  ========================  ==============================================================
Level        No.   Line                      Fate
===========  ====  ========================  ==============================================================
emux_slice   20    slice_fifo.sv:165         Alive. The bit is of a wrapped sum that is 0 whenever the
                                             write offset lies inside the tributary's region; it differs
                                             only when the size of a tributary that stays enabled changes
                                             at an APPLY, which the interface specification (section 5.7)
                                             forbids. Read from the RTL, not proved.
emux_slice   25    slice_gmp.sv:143          Killed by ``reconfig``: ``lane 0 tributary 0 Cm from the fill at
                                             the boundary is 14646, expected 14644``.
emux_slice   29    slice_feed.sv:305         Alive. After a core reset every tributary is off until an APPLY
                                             activates it, and the activation clears ``primed``; the core
                                             reset in mid-traffic of ``core_reset`` shows nothing at the
                                             ports. Not proved: three runs of the equivalence checker
                                             (section 4) ended with exit 1.
emux_slice   97    slice_gmp.sv:192          Alive. It acts only at a multiframe start within ten cycles of
                                             the one before; back-to-back APB writes reach the core about
                                             80 cycles apart (seen for flow writes), and a slip comes some
                                             20 cycles after the writer's start. Read from the RTL, not
                                             proved.
emux_slice   106   slice_fifo.sv:258         Alive. It needs a lead word to be the last word of its gap
                                             written while its tributary's read waits at the write pointer.
emux_slice   108   slice_fifo.sv:483         Alive. It needs a lead word of tributary 8 or 9 in lead
                                             register 2 while tributary 0 or 1 recentres or is reset, or a
                                             read of tributary 8 or 9 waiting at that lead word.
emux_slice   109   slice_fifo.sv:256         Alive. It needs issued zero words to be the last words of
                                             their gap written while the tributary's read waits at them.
emux_ingest  2     ingest_queue.sv:126       Killed by ``bursts``: ``slice 0 GAP_CELLS (0x50c) is 120,
                                             expected 136``.
emux_ingest  4     sram_2p_128x64.sv:16      Alive. The memory model writes half a cycle early, which shows
                                             only in a read of the written address at the same edge; the
                                             lookup replaces such reads with the write's own fields. Read
                                             from the RTL, not proved: the equivalence checker compares a
                                             memory at its pins, where the mutant differs.
emux_ingest  5     clock_gate.sv:12          Killed by ``bursts``: ``slice 2 DROP_INACTIVE (0x904) is 40,
                                             expected 39``.
emux_ingest  26    ingest_regs.sv:120        Killed by ``flow_config``: ``register 0x108 reads 0x8000297e,
                                             expected 0x80002d7e``. The first failure comes from a held
                                             write-back round whose second write now waits (the write probe
                                             ahead of it moved the APB phase); the new S4 case fails on it
                                             too (section 3).
emux_ingest  96    ingest_lookup.sv:147      Killed by ``flow_config``: ``NO_FLOW_DROPS (0x128) is 0,
                                             expected 400``.
emux_ingest  104   ingest_lookup.sv:413      Killed by ``flow_config``: ``register 0x108 reads 0x8000177e,
                                             expected 0x0000177e``.
emux         10    slice_gmp.sv:62           Alive. With the bit stuck, a group's need is 2 bytes short when
                                             the planned window holds bit 1, so it changes a data or
                                             underrun decision only when slice 0's bytes miss a data word
                                             by 2 bytes or less, which no case sets up.
emux         29    slice_scatter.sv:118      Alive. It acts on slice 2 only, in a window whose ninth slot
                                             belongs to a tributary with bit 1 of its number set while
                                             earlier slots of that window belong to it or to the tributary
                                             2 below, with data at the lane. Every run with data on slice 2
                                             has blocks that do not meet this.
emux         90    slice_fifo.sv:248         Alive. On slice 1 only: lead register 0 then neither hides its
                                             tributary's words nor counts as busy, which shows only with a
                                             read of slice 1 waiting at that lead word or four lead words
                                             in use at once; the cases that reach these run on slice 0.
emux         96    emux_timing.sv:313        Alive. During a core reset the timing's multiframe start is
                                             1, but the slices leave reset one cycle after it ends and use
                                             it only with a word strobe, which is 0 then. The lanes'
                                             multiframe phase is already checked against the flywheel
                                             model in every frame after each core reset. Read from the RTL,
                                             not proved: the top was not taken to the equivalence checker.
emux         108   slice_fifo.sv:405         Alive. On slice 2 only: the head of a bank's issued words keeps
                                             its first tributary number, which shows when another
                                             tributary recentres or is reset while those words wait, or
                                             when a read waits at them; the cases that recentre with
                                             other tributaries' gaps pending run on slices 0 and 3.
===========  ====  ========================  ==============================================================

3. New cases and checks
=======================

``bursts``

* The specification's worst pattern (section 3.4) on slice 1: a gap of 8 lost
  before a pause, nine back-to-back cells of which every other one is lost,
  then every other cell lost at the bound. Checks: no queue drop, the bound
  reached, 62 gap cells, no cell dropped for room, every slice counter.
  A recentre first leaves the region half full, since the earlier cases
  of the run fill it (checked: one recentre).
* Beyond the bound, on slices 0 and 2: twelve cells of tributary 0, one every
  two cycles, each after a gap of 8. The tributary's eight entries fill and
  the slice holds ``feed_ready`` low with the next cell on its link. Checks:
  no queue drop, 96 gap cells, 12 cells, every slice counter. This kills the
  ingest's mutants 2 and 5, which act only while ``feed_ready`` is low.

``flow_config``

* Two reads of FLOW_TWO's entry (left invalid) granted right behind cells of
  the valid FLOW_AFTER, then two of FLOW_AFTER's entry behind cells of flow 8,
  which no write made valid (400 ``NO_FLOW_DROPS`` expected).
* A write probe: cells of a probe flow every other cycle while a write moves
  the flow from slice 0 to slice 1. The two slices' inactive drops give the
  first cell that took the new entry, 31 cycles after the write's APB setup
  at the fabric.
* The S4 case: 24 flows that each get one cell, then 160 cells of the four
  idle flows in turn. A first write lands among the cells that come once, so
  the write-back it displaces stays held; a second write, of flow 470 to
  slice 2 tributary 3, must wait for the end of the run. Then four cells of
  flow 470 follow, and its entry is read back. The run measured the two
  writes done 70 and 250 cycles after the run began.

``reconfig``

* The Cm from the fill: before the first multiframe with data the pacing of
  slice 0 and slice 2 tributary 0 stops for 300 cycles, their fill is read
  and checked, and the Cm that their JC bytes announce in the next multiframe
  must equal the nominal Cm plus the quarter of the fill's distance from half
  the region (interface specification, section 5.5). The run expected 14644
  from a fill of 20 words for slice 0; both values were compared.

4. Equivalence checker runs
===========================

Of the survivors left alive only the slice's mutant 29 was taken to the
equivalence checker. ``tools/mutant_equiv.sh`` compares a reference of the
original slice RTL with a synthesized netlist of a copy carrying the mutation
made by hand, from the end of a reset of four cycles, in a folder outside the
repository.

=========  ==============================================================  ====  ================================
Run        Job, besides mode reset from a reset of 4 cycles                Exit  Verdict
=========  ==============================================================  ====  ================================
1          the candidate as a reference like the golden                    3     refused: the candidate must be a
                                                                                 netlist
2          golden x as don't care (the reference's findings name x)        1     NOT-EQUIVALENT, a difference at
                                                                                 the bank 0 address in frame 16
3          free registers, golden x free, unset registers coupled          1     NOT-EQUIVALENT, same place
4          free registers, golden x free, clock gates read as enables      1     NOT-EQUIVALENT, same place
=========  ==============================================================  ====  ================================

One more job, with unset registers coupled and golden x as don't care, was
refused as a bad configuration (exit 4). Run 2 was
``tools/mutant_equiv.sh WORK emux_slice reset 4 PATCH FILES``, with the
slice's sources and a patch that takes ``primed`` out of the reset; runs 3
and 4 ran the equivalence checker on the job file that it wrote, edited as
listed.

None of these runs is a proof. In the difference traces of runs 3 and 4
every clock gate of the slice passes the clock in every cycle and the active tributary set is loaded
two edges after the reset with no APPLY pending, so the mutant's uncleared
``primed`` is read. The design loads that set only at an APPLY, which also
clears ``primed``. Whether the checker reads the clock gate cells as always
open was not followed further. Mutant 29 therefore stays a survivor. The
top's mutant 96 (``emux_timing.sv`` line 313) and the ingest's mutant 4 were
not taken to the checker (section 2).

5. Offsets
==========

The directed cases that reach their condition through a measured offset, and
the assertion that each now has:

==============================  ==============================================  ==========================================
Case                            Offset                                          Assertion
==============================  ==============================================  ==========================================
``reconfig``, APPLY with zero   the writer's boundary 24 cycles before the      the lead is measured at the first APPLY
words pending                   lanes' multiframe, 8 cycles of feed             (cells of tributary 4 across it; some
                                                                                written, some dropped, or the run fails);
                                                                                the gap cells are placed with it, and a
                                                                                cell of tributary 1 before them must be
                                                                                written and one after them dropped
``flow_config``, held           idle cycles 39 to 33 before the held flow's     the write probe gives each round's first
write-backs                     cells, so that the first write lands on its     write's place among the held flow's cells
                                first cells, its middle or its last cells       from its APB setup; it must lie in the
                                                                                planned range (1 to 8, 8 to 232, or within
                                                                                4 cells of the last cell)
``flow_config``, S4 wait        the first write's grant about 29 cycles after   the first write must meet one of the
(new)                           the run starts                                  cells that come once, and the second
                                                                                write must end after the run
``reconfig``, Cm from the fill  the pause of 300 cycles before the boundary     both Cm values must be compared
(new)                                                                           (2 of 2)
==============================  ==============================================  ==========================================

The run measured the APPLY's lead at 28 cycles at the fabric (4 of the 6
probe cells written) and the rounds' first writes at cells 1, 2, 3, 4, 5 and 7
of the held flow (rounds 0 to 5), at cell 40 of 240 (round 6) and at cell 40
of 37, 38, 39 and 41 (rounds 7 to 10).

Other cases depend on timing but fail when it moves, so they are not listed:
the release edges of ``core_reset`` (exact counters), the window edges of
``frame_pulse`` (exact pulse counters), the cut of ``apb_reset`` (measured in
the run, with a check that the write was not answered first) and the moved
flow of ``flow_config`` (a check that its cells outlast the write).

6. Each new check seen to fail
==============================

Each new check failed once on a bad input. The scratch copies of the bench
are not kept.

================================  ==================================================  ====================================================
Check                             Bad input                                           Output
================================  ==================================================  ====================================================
APPLY lead measured               probe cells of the first APPLY 20 cycles later      ``APPLY boundary not within the probe cells: 0 of 6
                                  (scratch copy)                                      written``
gap cells among the boundary      gap cells 20 cycles later (scratch copy)            ``APPLY boundary not among the gap cells: 0 of the
                                                                                      cells of tributary 1 before and after them written``
Cm from the fill, exact           slice mutant 25                                     ``lane 0 tributary 0 Cm from the fill at the
                                                                                      boundary is 14646, expected 14644``
Cm from the fill, both compared   the expectation of slice 0 left out (scratch copy)  ``1 of 2 Cm values from the fill compared``
write probe                       probe cells every cycle (first version)             ``write probe: 24 and 17 of 64 cells at slices 0
                                                                                      and 1``
rounds' first write placed        round 0 with 59 idle cycles (scratch copy)          ``round 0: the first flow write met cell -19 of the
                                                                                      held flow's 240, planned 1 to 8``
S4 first write placed             the cells that come once 40 cells later (scratch    ``the first flow write met cell 31 of the run, not
                                  copy)                                               one of cells 57 to 80 that come once``
S4 second write waits             as above, with the placement check off (scratch     ``the second flow write did not wait for the end of
                                  copy)                                               the run (done 150 cycles after it began)``
S4 write's own fields             ingest mutant 26 (a development run)                ``register 0x108 reads 0xc00019d6, expected
                                                                                      0xc0001dd6``
reads behind a cell               ingest mutant 104                                   ``register 0x108 reads 0x8000177e, expected
                                                                                      0x0000177e``
cells of an unwritten flow        ingest mutant 96                                    ``NO_FLOW_DROPS (0x128) is 0, expected 400``
cells outlast the reads           120 cell pairs (first version)                      ``the cells ended before the reads of FLOW_TWO``
gaps beyond the entries           ingest mutants 2 and 5                              ``slice 0 GAP_CELLS (0x50c) is 120, expected 136``,
                                                                                      ``slice 2 DROP_INACTIVE (0x904) is 40, expected 39``
worst pattern at the bound        a full region (first version, without the           ``gap cells of the worst pattern is 14, expected 62``
                                  recentre)
recentre for room                 a gap of 8 in place of 9 (scratch copy)             ``recentres for room is 0, expected 1``
================================  ==================================================  ====================================================

7. Bench time
=============

``signoff run signoff/emux_slice.toml --only design,bench -j 4`` on the final
bench passed the design check and 12 of 12 bench items. Its figure
``rtl_simulation_s`` is 16.0 s, with the top's mutant run beside it. The
figure depends on the machine's load: an earlier bench run of the same
cases, beside the slice's mutant run and layout runs (load about 12 on 15
cores), gave 31.4 s, against the 40 s that the sign-off command asks for and
the 30.5 s of release 1.0 with the partitions' runs side by side. The nine
runs one after another, each bench built the same way, took 16.0 s and 16.6 s
of processor time with the bench of release 1.0 and 16.5 s and 16.7 s with
this one. The final bench run's times, in seconds of the simulator's wall
time:

==============  ======  ========
Run             Cycles  Time (s)
==============  ======  ========
workload        26520   1.2
bursts          21015   1.2
errors          9974    0.5
equal_rates     31205   1.5
core_reset      24628   1.2
flow_config     35609   1.8
frame_pulse     43717   2.0
apb_reset       9003    0.5
reconfig        198822  8.2
==============  ======  ========

The runs take 400,493 cycles against 390,533 before (``bursts`` 2,142 and
``flow_config`` 7,818 more). The lane valid figure stayed 81.87% and the
cells accepted 100%.

8. What is open
===============

* The survivors left in section 2: slice 20, 29, 97, 106, 108 and 109,
  ingest 4, and the top's 10, 29, 90, 96 and 108. None of them is proved equivalent; where a cause is
  given it is read from the RTL.
* G4: the cycle model of the zero engine that the specification (section 3.4)
  and design review C7 cite is not in the repository, so no peak could be
  compared with it. The bench cannot count entries, since it sees only the
  ports; a monitor bound into the slice outside the bench saw six entries at
  most for the worst pattern at the bound (no lane reads in ``bursts``) and
  all eight, with ``feed_ready`` low, beyond it. Within the bound the eight
  entries still rest on the missing model, not on a run.
* The new offset assertions measure at the fabric with a resolution of two
  cycles and check the boundary of the second APPLY only to within the two
  cells of tributary 1 around the six gap cells, not that zero words were
  still pending at it, which the ports cannot show.
* The bench's peak of entries and ``feed_ready`` low were seen only by the
  monitor outside the bench, in development runs.

9. Versions of the bench
========================

The mutant runs "after" used the bench before its last edit, which changed
one section number in a comment. An earlier edit, made after the first bench
run, moved the declarations of the S4 case's constants ahead of their first
use and reworded three comments; every run printed the same lines before and
after it (cycles, notes and figures).
