.. ----------------------------------------------------------------------------
.. ports_1_3.rst : four faults at the ports of release 1.3
.. ----------------------------------------------------------------------------

==================================
Faults at the ports of release 1.3
==================================

1. Faults and causes
====================

Four faults of release 1.3's RTL (design review, P1 to P4) were shown by
simulation of inputs that the documents allow. Each got a case of its own,
which failed on the RTL before its mend and passes after it. The cases are
standalone benches in ``tests/cases`` and run in ``make cases`` (P1 to P3)
and ``make zero-peak`` (P4). The causes were these.

* P1, a tributary on all 80 slots at Cm 15,200. The read arbitration held a
  tributary's reads in every cycle in which one of its cells was checked, so
  that a recentre target would come from a read pointer that stands still. At
  one cell every 4.3 cycles the tributary lost a read cycle per cell, and its
  ring of four words has no reserve at that rate. The writer fell behind for
  good and ``SLIPS`` rose by about 0.7 a cycle.
* P2, refills after dry FIFOs. A tributary whose FIFO had run dry decided
  data as soon as its fill rose again, with an empty prefetch ring. After an
  outage all ten rings refilled at once, lowest tributary first, and the
  writer waited up to 17 cycles for a read, past the margin of staging depth
  2.
* P3, a core reset that cuts an APB write. The APB side learns of a core reset
  two to three ``apb_clk`` edges late. A request raised in between passed the
  core's only guard and ran in the freshly reset core, so the write landed.
  The status was held for 10 ``clk`` cycles after the reset, which an
  ``apb_clk`` below about 71 MHz can miss, and a raised request then waited
  for ever.
* P4, the queue drops of K4 (run record of the zero engine, section 8).

2. Mends
========

* P1. A tributary's reads are held only during a recentre write. The
  recentre target is formed in the check cycle from the read pointer one word
  on when a read of the tributary is granted in that cycle (``check_read``),
  so it still comes from the pointer that stands until the write. Without the
  correction the recentre case read a stale word.
* P2. In ``slice_gmp`` a data word whose ring holds or awaits at most one word
  with too few bytes is an underrun, and the tributary stays dry (one register
  each) until its four prefetch words are claimed. A tributary that leaves the
  dry state has the full ring that the refill count of the design
  specification (section 5.1) assumes. The fixed grant to the lowest
  tributary stays.
* P3. The core's reset status is a four-phase handshake. It stays up until
  the APB domain acknowledges it through a synchronizer, in the cycle in which
  the APB side ends a cut transfer and drops its request, and the core's
  configuration transfer arms only after that acknowledge has arrived and the
  request line has been seen low (``core_reset_pending``). The core reset and
  the datapath release are unchanged, so a core reset needs no ``apb_clk``.
  The pending flag also reaches ``STATUS[0]`` through a synchronizer of its
  own, and it lasts until the acknowledge has fallen again, so a reset that
  comes before then joins the handshake under way and is shown at once
  (review finding V1, ``reset_status_tb``). The reset sets the status and the
  flag outright and the status stays up for at least 128 cycles, so that the
  handshake starts from a known state after an APB reset that ran while the
  core was not yet reset (``runs/signoff_10.rst``, section 2).
* P4. Six lead word registers written oldest first from one select, and a
  register freed in the cycle in which a steal writes its word.

3. Cases before and after
=========================

The cases' results before and after the mends are given in the following
table. "Before" is the RTL of commit 98c85ae with the case added. The P3
figures are for 11,220 cuts over the three rates.

=========================================  ==============================  =================
Case                                       Before                          After
=========================================  ==============================  =================
``fifo_full_tb`` full, depth 2             13,737 slips, 52 words out of   0 slips
                                           place
``fifo_full_tb`` full, depths 3 and 4      12,712 and 12,138 slips         0 slips
``fifo_full_tb`` resync, depth 2           2 slips (1 allowed)             1 slip
``fifo_full_tb`` recentre, depth 2         17,954 slips                    0 slips
``fifo_refill_tb`` seeds 5, 6, 11, depth   14, 9 and 17 slips, writer      0 slips, writer
2                                          held up to 12 cycles            held 0 cycles
``cfg_cut_tb``                             1,097 writes landed, 158        none
                                           accesses hung, 159 reads
                                           answered by the reset core
``cfg_cut_tb``, arming guard taken out     (not run)                       1,067 writes
                                                                           landed
``zero_queue_tb``, nine tributaries        2 cells dropped                 none dropped
``zero_queue_tb``, 40 random lead bursts   8 cells dropped                 none dropped
=========================================  ==============================  =================

``make cases`` runs the FIFO cases at staging depths 2, 3 and 4 and the cut
accesses in about 25 s on three threads. The sign-off bench passed at every
level after the mends (``signoff run --only lock,design,bench``), with lane
valid cycles of 81.87% and every cell accepted, and ``make zero-peak`` gave
the same figures as before for its other runs.

4. Monitors of the bank arbitration
===================================

The bench checks of each read's wait in its bank and of ``feed_ready`` within
the burst bound had been taken out of the sign-off bench, which may not reach
inside the design, so the design review's rows C5 to C7 named checks that no
longer ran. Both are monitors bound into the design again
(``tb/monitors/read_wait.sv``, ``tb/monitors/feed_ready.sv``), run by
``make zero-peak`` on the bench's workload, bursts and ``chase_all`` and on
the zero engine's cases, and ``make signoff`` runs that target. The read
monitor fails a bank that keeps a read waiting more than 3 cycles for writes.
The ``feed_ready`` monitor fails a fall within the bound that is not a gap
cell waiting for its tributary's gap entries, and an entry wait of more than
6 cycles, as interface specification section 4.4 states.

Each monitor was seen to fail on a bad copy of the RTL. A force set again by
each slot write kept reads waiting 4 to 6 cycles in ``chase_all`` while the
bench itself passed, the lead registers of commit 98c85ae gave three falls
of ``feed_ready`` not for gap entries in ``zero_queue_tb``, and five gap
entries gave one entry wait of 12 cycles in ``zero_ahead_tb``. On this RTL
the worst read wait is 3 cycles (``chase_all``) and the only falls within the
bound are the two entry waits of 4 cycles of ``zero_ahead_tb``.

5. Area and timing
==================

The synthesized netlists of commit 98c85ae and of the mended RTL (commit
93dc57c) are compared in the following table. The ingest's RTL is
unchanged. The slice's plan measure comes from the floorplan check of its
placement.

==============================  ==================  ==================
Figure                          98c85ae             93dc57c
==============================  ==================  ==================
slice cells, registers          62,071, 14,056      62,806, 14,221
slice plan measure              53.3%               53.5%
top cells, registers            5,122, 2,128        5,109, 2,130
==============================  ==================  ==================

The layouts' timing is given in the closing run's record.

6. What was not checked
=======================

* P1's second form, a tributary of 72 slots that refills at 1.02 times its
  rate after its FIFO ran empty, did not fail before the mend in
  ``fifo_full_tb`` (``refill``), which stays as a check of it.
* P2's case fails before the mend at depth 2 only. At depths 3 and 4 it
  passed before as well, with the writer held up to 11 cycles, and 0 cycles
  after.
* That the writer waits only for tributaries of more than 16 slots holding
  2 or 3 words after the mend is argued from the refill count, not proved.
* The mend of P2 adds underruns: 13 to 18 more in about 190,000 in
  ``fifo_refill_tb``, about one dry group per refill.
* The FIFO cases read names inside the slice and run in the simulator only,
  not in the sign-off bench.
* P3's bounds for a synchronizer that resolves late rest on reasoning, since
  the simulation has no metastability.
