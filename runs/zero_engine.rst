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

4. What failed once
===================

With the entries cut to seven the model holds the worst pattern's eighth gap
cell for 5 cycles with ``feed_ready`` low, and loses no cell. With three
entries, 60 random patterns at the bound lost cells at the queue. Both are
tests. The specification's rule that eight entries hold every worst variant
is kept as an expected failure (``test_eight_entries_hold_every_worst_variant``).

5. What was not checked
=======================

* Whether real lane reads can ask in every bank in the cycles that matter.
  The specification's sizing assumes it, and the bench's reads do not.
* No pattern within the bound was found that loses a cell with eight
  entries. The failure seen is ``feed_ready`` low within the bound, which the
  interface specification (section 4.4) excludes.
* The residue and bank alignment of slice 1 at the start of the bench's worst
  pattern were not read out. The model gives eight for no residue at any
  alignment.
* The model's recentre keeps the write pointer's bank alignment, and regions
  never fill.
