.. ----------------------------------------------------------------------------
.. zero_engine.rst : cycle model of the zero engine and its peak entries
.. ----------------------------------------------------------------------------

==============================
Zero engine cycle model
==============================

1. What was run
===============

The per-bank cycle model of the design specification (section 3.4) is in
``model/zero_engine.py``. It follows one slice from the cell queue of the
ingest through the feed check and the write slots to the zero engine, with a
read asking in every bank in every cycle, one write slot per bank with its
aged rule, gap and lead words with the force, two issued words per bank,
groups issued only while every bank has a free place, the registered choice
(most entries first, ties in turn after the last served), the four lead
registers in their banks, and the entries of each tributary. Patterns are
given as cells sent to the slice, lost cells included, and each is held to
the burst bound of the interface specification (section 4.4) by the model and
again by the reference model's own count.

Where the specification is silent the model follows the RTL: the check,
write and entry timing of ``slice_feed`` and ``slice_fifo``, lead registers
allocated in rotation with a gap cell held while the next one is in use, the
ingest's direct load of the link, and a recentre that flushes the
tributary's entries, issued words and lead words. Two things are simplified.
Every region is taken to have room, and a recentre keeps the bank alignment
of the write pointer, which the RTL takes from the read pointer.

The sweep ``python3 model/zero_engine.py --patterns 600 --seed 1`` ran the
worst pattern on each tributary of a set of one to ten, at both residue
states and all four bank alignments, with every other tributary of the set
revealing a gap of 8 of its own at link rate just ahead of it, and 600
random patterns at the bound for each count, each tributary revealing a gap
of 8 with its first cell. Entries were not limited in the sweep, so the
figures are what the patterns need.

2. Peak entries
===============

The peak entries of one tributary are given in the following table.

===========  =============  ===============  ===================================================
Tributaries  Worst pattern  Random patterns  Worst variant
===========  =============  ===============  ===================================================
1            8              7                residue 0, any alignment
2            9              6                a gap of 8 of tributary 1 ahead
3            9              6                gaps of 8 ahead on 1 and 2
4            9              5                gaps of 8 ahead on 1 to 3
5            9              5                gaps of 8 ahead on 1 to 4
6            10             5                on tributary 2, gaps of 8 ahead on 0, 1, 3 to 5
7            9              5                gaps of 8 ahead on 1 to 6
8            9              5                gaps of 8 ahead on 1 to 7
9            10             5                address 1, gaps of 8 ahead on 1 to 8
10           9              5                gaps of 8 ahead on 1 to 9
===========  =============  ===============  ===================================================

The worst pattern of one tributary fills exactly eight entries, as the
specification states, and seven when the tributary starts with a residue.
A gap of 8 of one other tributary revealed at link rate just ahead of it,
still within the bound (largest 2 n - W of 9), raises the need to nine. That
tributary's first two groups take the issued places of every bank before the
pattern's gap arrives, and the pattern's tributary then wins every choice
until it drains. The random patterns stay at seven or below.

With eight entries this variant holds a gap cell for 5 cycles with
``feed_ready`` low, within the bound. No cell is lost in it, because every
other cell of the pattern is lost in the fabric and the queue takes the
stall. 2,000 random continuations at the bound after the variant's burst lost
no cell with eight entries, and 11 of them held ``feed_ready`` low.

3. RTL
======

A monitor bound into every ``slice_fifo`` and ``slice_feed``
(``tb/monitors/zero_entries.sv``) reports each tributary's peak entries,
its peak since its last recentre and the cycles in which a gap cell was
held. The bench's ``bursts`` ran with it through ``tests/cases/zero_peak_tb.sv``,
once as it is and once with every bank of slice 1 seeing a read ask in every
cycle from the recentre that opens the worst pattern (the bank's arbitration
is forced, the granted reads stay the real ones). ``tests/cases/zero_ahead_tb.sv``
drives a lone slice with the worst pattern behind 0, 1 and 5 gaps of 8 of
other tributaries, with the same forced arbitration. The results are given in
the following table.

==========================================  =====  ===============  ==================
Run                                         Model  RTL peak         Gap cell held
==========================================  =====  ===============  ==================
bench ``bursts``, worst pattern on slice 1  8      6                0 cycles
the same, reads asking in every bank        8      8                0 cycles
lone slice, worst pattern alone             8      8                0 cycles
lone slice, a gap of 8 ahead                9      8                4 cycles
lone slice, five gaps of 8 ahead            9      8                4 cycles
==========================================  =====  ===============  ==================

The bench reaches six, because its lanes read only the words that one lane
consumes, under one word a cycle, so most gap words take an idle bank at
once. With a read asking in every bank the RTL meets the model's eight. With
a gap of 8 ahead the RTL's eight entries fill and ``feed_ready`` falls within
the bound, as the model predicts (4 held cycles against the model's 5, with
the link driven by the test in place of the ingest's queue). Slices 0 and 2
also reach eight and hold ``feed_ready`` low in the bench's case beyond the
bound, as intended there.

4. Ingest queue
===============

The model's queue follows ``ingest_queue`` at its RTL depth of four cells
besides the cell on the link. A cell loads the link at once when the link is
free and the queue empty, the queue pops when the link ends a cell, the link
moves one beat in each cycle of ``feed_ready`` high, and a cell that finds
four queued cells and no pop is dropped. The model now records the queue's
occupancy, the queue and link backlog in beats, each cycle of ``feed_ready``
low with its cause (gap entries or lead word registers), and the lead
registers in use. The queue sweep ran the same patterns as section 1 with
the RTL's eight entries and four lead registers, once with an unlimited queue
for the occupancy the patterns need and again at four cells where they need
more.

A new constructed pattern was added beside the worst variants. Nine
tributaries each have a residue and a gap of 1 lost before a pause, with the
lead word of the gap in bank 0. Their gap cells come back to back (largest
2n - W of 9), and tributary 0 then sends in order at one cell per two cycles.
The lead words take a bank that reads and aged slots also want, so the four
lead registers fill and every further gap cell waits one cycle.

The count
---------

Counted in beats (two per cell), the queue and the link hold at most
1 + (E - E0) + S - 2L beats in any cycle. E is the largest 2n - W of the cells
sent to the slice over windows ending in that cycle, E0 its value in the last
cycle in which the link was idle, S the cycles of ``feed_ready`` low and L the
cells lost in the fabric since then. A kept cell adds two beats while E rises
by one and the link takes one beat, a lost cell raises E and adds nothing, and
an idle cycle lowers both by one. Only a cycle of ``feed_ready`` low adds a
beat beyond E. Four queued cells and a loaded link are 10 beats, and a cell is
dropped for every two beats by which the count passes 10. The model checks
the count cycle by cycle (``test_backlog_within_the_count``), and the
backlog meets it in some cycle of every pattern checked.

Within the bound E - E0 is at most 9, so without a wait the backlog stays at
or below 10 beats and no cell is dropped. Nine back-to-back cells followed by
one every two cycles hold the queue at four, which leaves no room for a wait
at all once the fabric has used its burst and lost no cell since the link was
last idle. The premises of a bound are therefore the waits and the cells lost
around them, given in the following table.

====================================  ========  =============  ======  ==  ==  =====  =====
Wait (model)                          Longest   Next, soonest  E - E0  S   L   Count  Drops
====================================  ========  =============  ======  ==  ==  =====  =====
gap entries, gaps of 8 ahead          6 cycles  12 cycles      1       5   1   5      0
lead registers, nine gaps, bank 0     1 cycle   3 cycles       9       3   0   13     2
====================================  ========  =============  ======  ==  ==  =====  =====

The entry waits come with cells lost in the fabric, and their count is 5
beats at the largest over the worst variants, so the queue takes them. The
lead waits need no lost cell in the busy period, because each tributary's gap
was lost before the pause. Their count reaches 13 beats and the queue drops 2
cells. No count bounds the queue's occupancy by its depth within the bound,
because a pattern within it drops cells.

Sweep and constructed patterns
------------------------------

``python3 model/zero_engine.py --patterns 600 --seed 1`` gave the following
figures for the queue, with the longest wait and the soonest next one of
either cause. The entries are those of section 2, unchanged.

===========  =====================  ===============  ====================  ============  ===========  =====
Tributaries  Worst variants, need   Random, need     Lead pattern, need    Longest wait  Next wait    Drops
===========  =====================  ===============  ====================  ============  ===========  =====
1            0                      4                0                     none          none         0
2            1                      4                1                     4             12           0
3            1                      4                1                     4             12           0
4            1                      4                2                     4             12           0
5            1                      4                2                     4             12           0
6            1                      4                3                     6             12           0
7            1                      4                4                     4             12           0
8            1                      5                5                     4             3            2
9            1                      4                6                     6             3            2
10           1                      4                (beyond the bound)    4             3            0
===========  =====================  ===============  ====================  ============  ===========  =====

The sweep ended as follows.

.. code-block:: text

   peak entries of one tributary: 10 of 8
   peak queue occupancy: 6 of 4, 4 cells dropped at 4
   waits for entries: longest 6 cycles, the next one 12 cycles after the start at the soonest
   waits for lead: longest 1 cycles, the next one 3 cycles after the start at the soonest

The finding's pattern, gaps of 8 of other tributaries revealed at link rate
just ahead of a tributary's worst pattern, needs one queued cell at most,
because every other cell of the pattern is lost. Random patterns without a
wait need four, which is the depth. Of the 6,000 random patterns, two with
eight tributaries and two with ten met a lead wait, and one of them dropped a
cell at four. The lead pattern drops 1 cell with eight tributaries and 2 with
nine. Seven tributaries (largest 2n - W of 7) fill the queue without a drop.

RTL through the queue
---------------------

``tests/cases/zero_queue_tb.sv`` drives a lone slice through the RTL's
``ingest_queue`` at depth four, with a read forced in every bank as in
section 3, and checks the burst bound on its own pushes and lost cells. It
runs in the simulator with the sources of ``make zero-peak`` and top
``zero_queue_tb``. By default it sends the lead pattern on nine tributaries,
and ``+others=N`` sends the worst pattern behind N gaps of 8 with every
tributary at the bank alignment that its two set-up cells leave. The model
ran the same patterns at the same alignment, with the results in the
following table.

=================================  ========================  ========================
Pattern                            Model                     RTL
=================================  ========================  ========================
worst pattern, 1 gap of 8 ahead    waits 4, 1; peak 1        waits 4, 1; peak 1
worst pattern, 5 gaps of 8 ahead   waits 4, 1; peak 1        waits 4, 1; peak 1
worst pattern, 8 gaps of 8 ahead   wait 3; peak 0            wait 3; peak 0
worst pattern, 9 gaps of 8 ahead   waits 4, 1; peak 1        waits 4, 1; peak 1
lead pattern, 7 tributaries        wait 1; peak 4            wait 1; peak 4
lead pattern, 8 tributaries        waits 1, 1; 1 dropped     waits 1, 1; 1 dropped
lead pattern, 9 tributaries        waits 1, 1, 1; 2 dropped  waits 1, 1, 1; 2 dropped
=================================  ========================  ========================

The RTL log of the default case reads as follows.

.. code-block:: text

   NOTE zero_queue_tb: 58 cells pushed, 9 lost, largest 2 n - W 9
   NOTE zero_queue_tb: queue peak 4 of 4, 3 cycles of feed_ready low in 3 waits, longest 1
   NOTE zero_queue_tb: 2 cells dropped at the queue
   ERROR: tests/cases/zero_queue_tb.sv:301: zero_queue_tb: 2 cells dropped within the burst bound

Through the queue the worst pattern behind a gap of 8 waits 5 cycles in all,
as in the model, against 4 in section 3, where the test drove the link
itself. The case fails on the present RTL and is the bench case for the
design change. No RTL was changed.

In the model, ten entries with six lead registers leave no wait in the
worst variants, 100 random patterns per count and the lead patterns, and the
count then gives at most 10 beats. Five lead registers with ten entries still
leave one wait. These are figures for the change, which was not made.

5. Lead registers tried for release 1.3
=======================================

Finding K4 asks that the queue's drops go in the revision that takes new base
layers. The model and the bench case were run with more lead word registers,
and the slice was synthesized and placed to global placement with each RTL
change to read the plan's measure of utilization with the spares counted
(band 52% to 54%). The figures are given in the following table.

=======================  ==============  ==============  ===========  =================
Entries and leads        Model drops     Bench drops     Queue peak   Slice utilization
=======================  ==============  ==============  ===========  =================
8 and 4 (released)       4               2               6 of 4       53.3%
8 and 5                  1               not run         5 of 4       not measured
8 and 6                  0               0               4 of 4       54.2%
10 and 6                 0               not run         4 of 4       54.9%
=======================  ==============  ==============  ===========  =================

With six lead registers the RTL change gave 64,333 cells synthesized
(14,217 registers) against 62,067, and in a full layout in the working tree
the flow's final report gave setup +42.3 ps and hold +25.5 and +11.2 ps, with every other
floorplan item passing. The slice's outline cannot grow inside the die with
the ingest, the top's pins and the channels held, because the outline of
slices 1 and 2 is bound by the 8.64 um channel below the ingest and the top's
pins are placed from the partitions' positions. The change therefore stays
out of release 1.3, and the bench case stays as a listed miss. The model
runs were ``python3 model/zero_engine.py`` with ``LEADS`` set in a copy, and
the bench runs were ``zero_queue_tb`` on a copy of the RTL with
``LEADS = 6``. None of the trial builds is kept.

6. What failed once
===================

With the entries cut to seven the model holds the worst pattern's eighth gap
cell for 5 cycles with ``feed_ready`` low, and loses no cell. With three
entries, 60 random patterns at the bound lost cells at the queue. Both are
tests. The specification's rule that eight entries hold every worst variant
is kept as an expected failure (``test_eight_entries_hold_every_worst_variant``).

The queue's tests were each seen to fail on a cut model. With a queue of
three cells, 15 tests failed, among them
``test_queue_is_full_at_the_bound_without_waits`` and seven counts of
``test_queue_holds_random_patterns_without_waits``. With seven entries
``test_entry_waits_are_short_and_far_apart`` failed. The count's check fails
on a trace with one beat added (``test_count_check_fails_on_an_extra_beat``).
The bench case's bound check failed on ten gap cells back to back (largest
2n - W of 10). The lead register tests of the change are given in section 8.

7. What was not checked
=======================

* Whether real lane reads can ask in every bank in the cycles that matter.
  The specification's sizing assumes it, and the bench's reads do not.
* The lead pattern and the lead bursts were run with reads asking in every
  bank, not with the bench's own lanes.
* The entry waits were taken by the queue in every pattern, but no count
  shows that they always are. The count at them rests on the sweep.
* The residue and bank alignment of slice 1 at the start of the bench's worst
  pattern were not read out. The model gives eight for no residue at any
  alignment.
* The model's recentre keeps the write pointer's bank alignment, and regions
  never fill.

8. Lead registers written oldest first
======================================

The lead words of the lead pattern all go to one bank, and with a read asking
there in every cycle that bank gives them one cycle in four (a read, an aged
slot, the forced lead word, an aged slot) while gap cells arrive every second
cycle. The four registers filled, and the register next in turn was counted busy in the check cycle
even when a steal wrote its word in that cycle, so each further gap cell
waited. The trial of section 5 added registers to a store in which every bank
had its own four-way select of all lead words by age, and those selects cost
more area than the registers.

The change keeps one select. Six lead registers are allocated in rotation as
before, and only the oldest lead word is written, to its own bank, ahead of
the issued words there. The register next in turn counts as free in a cycle
in which a steal writes its word, because the gap cell under check writes it
one cycle later. The read bound of three cycles and the force are unchanged.
The model follows the RTL in all three points. In it the nine gaps of the
lead pattern hold five registers at the peak and never wait.

The figures before and after the change are given in the following table.
Synthesis and placement ran with ``make LEVEL=emux_slice THREADS=3 synth``
and ``place check``, and global route with ``route``, in a clean copy of the
parent commit and in the working tree.

======================================  ==============  ==============
Figure                                  Four registers  Six, oldest
                                                        first
======================================  ==============  ==============
synthesized cells                       62,071          61,213
registers                               14,056          14,211
synthesis area (um2)                    14,948.9        14,894.4
plan's utilization with spares          53.3%           53.2%
setup after placement (ps)              +54.5           +46.4
setup after global route (ps)           +35.0           +32.3
hold after global route, SS/FF (ps)     +25.8, +15.0    +29.5, +15.0
lead pattern, nine tributaries, RTL     2 dropped       none dropped
lead pattern, eight tributaries, RTL    1 dropped       none dropped
random lead bursts, seed 1, RTL         8 dropped in 6  none dropped
                                        of 40 episodes
random lead bursts, seed 2, RTL         79 dropped in   none dropped
                                        54 of 200
sweep of section 1, model               4 dropped       none dropped
======================================  ==============  ==============

Timing at placement and after global route comes from the flow's own
report with estimated wires, so it is not the sign-off's figure (+44.7 ps
of setup at SS in signoff-9). The worst paths of every run are outside the
lead logic, through the zero engine's pick and, once at placement, a
counter of ``slice_regs``. The sweep now ends as follows, with no wait for a
lead register.

.. code-block:: text

   peak entries of one tributary: 10 of 8
   peak queue occupancy: 4 of 4, 0 cells dropped at 4
   waits for entries: longest 6 cycles, the next one 12 cycles after the start at the soonest

The random lead bursts are a mode of the bench case (``+bursts=N +seed=S``).
Each episode reactivates the ten tributaries, gives five to nine of them an
odd count of cells that puts their lead words mostly in one bank, loses 1 to
3 cells of each before a pause, and sends the gap cells back to back and
then random cells at one per two cycles, some of them lost. The bench case
also keeps every bank write and compares each tributary's whole words with
its byte stream. After the change it checked 8,590 words at seed 1 and
43,015 at seed 2 with none unlike the stream, and the check failed on a slice
that writes its lead words as zeros and on one with three lead registers
that never wait. With three registers that do wait, 65 of 200 episodes
dropped cells and the other 135 wrote every word as sent. The worst pattern
behind gaps of 8 ahead (``+others=1``, ``5``, ``8``, ``9``) and the other
cases of ``make zero-peak`` give the same figures as before.

In the model, ``lead_bursts`` draws the same kind of pattern. 200 draws
(``test_lead_bursts_drop_no_cell``) drop no cell and need no wait, and with
four registers 41 of them drop a cell. In 1,000 further draws six registers
left no wait, with all six in use at the peak, and five registers left one
wait of 2 cycles, which is why six are kept. The tests of the lead pattern were each
seen to fail on the model before the change:
``test_lead_words_in_one_bank_leave_no_wait``,
``test_queue_of_four_holds_every_pattern_within_the_bound`` (an ordinary test
now, over every bank) and ``test_lead_bursts_drop_no_cell``. The change was not
laid out beyond global route, and the sign-off's own timing was not run on it.
