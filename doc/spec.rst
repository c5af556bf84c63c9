.. ----------------------------------------------------------------------------
.. spec.rst : design specification with floorplan and clocking
.. ----------------------------------------------------------------------------

===================================
Temuka-EMUX design specification
===================================

Temuka-EMUX rebuilds four ODU4 streams from low-order ODU cells that cross the
switch fabric as separate flows. The ingest partition checks each 64-byte cell,
looks up its flow and steers the payload to one of four slices. A slice stores
up to ten tributaries (ODU2, ODU2e or ODUflex of eight slots or more) in FIFO
regions, computes fresh GMP justification for each and emits one OPU4 payload
stream at 16 bytes per cycle. The top holds the common frame timing, the APB
slave, the configuration transfer, the pipeline stations and the output
retiming at the north pins. The design runs at 1.0 GHz in ASAP7.

What is seen at the ports and registers is specified in the Temuka-EMUX
interface specification, which this document does not repeat.


1. Levels
=========

The design has three levels. The slice and the ingest are hardened partitions,
and the slice is one design placed four times. The planned sizes are those of
the synthesis of commit 5c832e0 (slow corner, 1.0 GHz, registers kept), and
for the slice that of commit b446793, whose zero engine (section 3.4) added
6,046 cells and 1,088 registers, and for the top that of the closing run
signoff-4 (commit ce57c37), whose hold of the core reset (finding F1 of the
design review) added 29 cells and 8 registers. They are given in the
following table. Cells and cell area are standard cells only, without
the macros, and the top counts its own cells with the partitions as black
boxes.

===========  ===============  ==================  ======  ==========  ====================  ============================
Level        Module           Instances           Cells   Registers   Cell area             Macros
===========  ===============  ==================  ======  ==========  ====================  ============================
top          ``emux``         1                   5,117   2,128       822 um\ :sup:`2`      none of its own
slice        ``emux_slice``   ``u_slice0`` to     62,372  14,054      9,458 um\ :sup:`2`    4 ``fakeram_256x128``
                              ``u_slice3``                                                  (``u_bank0`` to ``u_bank3``)
ingest       ``emux_ingest``  ``u_ingest``        29,358  13,080      5,474 um\ :sup:`2`    4 ``fakeregfile_128x64``
                                                                                            (``u_table0`` to ``u_table3``)
===========  ===============  ==================  ======  ==========  ====================  ============================

The total is about 284,000 cells and 20 macros. ``STAGE_GROUPS``, the staging
depth of the slice in groups of 80 bytes, is 2 and may be set from 2 to 4
(section 5.2). The floorplan of section 9 is sized from the synthesis of
release 1.1, with the slice at ``STAGE_GROUPS`` = 2 (62,372 cells at the
slice, 29,339 at the ingest, whose count moved by 19 cells with the flow's
cut of the paths from ``scan_en``).

The requirements estimated about 24,000 cells for each slice, 20,000 for the
ingest and 10,000 for the top. The top stays below its estimate. The slice and
the ingest exceed theirs by about 38,400 and 9,400 cells, mainly because of the
structures in the following table and, in the slice, the zero engine. Registers are counted by name in the
netlist of the synthesis of commit 5c832e0. Cells are counted in a synthesis of
the same commit that keeps every module with its own ports, so that no logic
crosses a border. It gives 56,525 cells for the slice and 31,248 for the
ingest, against 56,330 and 29,362 in the flat synthesis (macros included in
both).

===========  ===============================================  ====================  ==========  ======  ===========================
Level        Structure                                        Instance              Registers   Cells   Run
===========  ===============================================  ====================  ==========  ======  ===========================
slice        prefetch rings of 4 words of 128 bits for each   ``u_fetch``           5,230       18,070  synthesis of commit 5c832e0
             of 10 tributaries, with their head-byte selects
slice        FIFO bank arbitration, pointers and fill levels  ``u_fifo``            1,727       11,221  synthesis of commit 5c832e0
slice        byte gather of the writer windows for            ``u_scatter``         647         10,759  synthesis of commit 5c832e0
             interleaved slot maps
ingest       four-cell queues of 484-bit cells with their     ``u_queue`` in        9,728       18,616  synthesis of commit 5c832e0
             feed links, one for each slice                   ``u_steer``, 4 times
ingest       flow lookup with valid and primed bits           ``u_lookup``          1,417       6,707   synthesis of commit 5c832e0
===========  ===============================================  ====================  ==========  ======  ===========================

The prefetch rings hold 5,120 of the slice's registers and the cell queues
7,744 of the ingest's. The staging buffer of section 5.2 takes 1,337 registers
and 2,836 cells of the slice at ``STAGE_GROUPS`` = 2.


2. Units
========

The RTL has one module per file. SRAMs, clock gates and synchronizers are
reached only through the wrappers ``sram_sp_256x128``, ``sram_2p_128x64``,
``clock_gate`` and ``sync_bit``. The units are listed in the following table.

======  ====================  =====================================================================
Level   Unit                  Function
======  ====================  =====================================================================
ingest  ``ingest_rx``         fabric input register, header field extraction
ingest  ``ingest_crc``        header CRC-8 and payload CRC-16 over two cycles
ingest  ``ingest_lookup``     flow table read, sequence check, masked write-back, bypass,
                              holding register, valid and primed flip-flops
ingest  ``ingest_steer``      steering of checked cells to the slice queues
ingest  ``ingest_queue``      cell queue and feed link of one slice
ingest  ``ingest_regs``       flow table access and counters on the configuration bus
slice   ``slice_feed``        feed receiver, sequence and gap fill, write residue, FIFO writes
slice   ``slice_fifo``        bank wrappers, bank arbitration, pointers, base and limit, fill
slice   ``slice_gmp``         Cm per tributary and multiframe, sigma-delta decision per group
slice   ``slice_fetch``       per-tributary prefetch buffers and FIFO read requests
slice   ``slice_scatter``     scatter of tributary bytes into their slots in staging
slice   ``slice_stage``       staging buffer of ``STAGE_GROUPS`` groups, freed in 8-byte chunks
slice   ``slice_out``         word assembly with JC, CRC, PSI, MSI and fixed stuff, AIS mask,
                              output register
slice   ``slice_regs``        shadow and active configuration, apply, counters, maintenance
                              register
top     ``emux_timing``       pulse capture, flywheel, row, column, MFAS and OMFI, word cadence
top     ``emux_apb``          APB slave and the APB-domain registers
top     ``emux_cfgx``         transfer between the APB and core domains, configuration bus
top     ``emux_station``      stations for the timing broadcast and the outputs of one slice
top     ``emux_cfg_station``  configuration bus station for one partition
top     ``emux_retime``       output retiming registers at the north pins
top     ``emux_rstgen``       reset synchronizers of both domains, partition reset fan-out
======  ====================  =====================================================================


3. Data flow
============

3.1 Ingest pipeline
-------------------

A cell is accepted in any cycle in which ``fab_valid`` is high, without
backpressure. The stages are given in the following table, in cycles after the
input register captures the cell.

=====  ===================  ===============================================================
Cycle  Unit                 Work
=====  ===================  ===============================================================
0      ``ingest_rx``        capture, header fields
0      ``ingest_lookup``    table read of ``u_table{flow[8:7]}``, valid and primed bits
0, 1   ``ingest_crc``       header CRC-8 and payload CRC-16, compared in cycle 1
1      ``ingest_lookup``    read data, bypass from older cells of the flow still in flight
2      ``ingest_lookup``    checks and counter events, push to ``ingest_steer``
3      ``ingest_lookup``    masked write-back, or the holding register, counters updated
3      ``ingest_queue``     beat 0 on the link if the link is free and the queue empty,
                            otherwise cell in the slice's queue
=====  ===================  ===============================================================

A checked cell goes straight onto its link when the link is free and the
queue is empty. Without that direct load each cell would pass through the
queue, and a burst at the bound (nine back-to-back cells) would lose one cell
with a queue of four.

The write-back writes only the sequence and rate fields (mask [31:0]) and a
configuration write only the fixed fields (mask [63:32]), so neither can undo
the other. The four macros share one write address, so at most one table
write is made per cycle, with priority to the configuration write, then the
write-back of the newest checked cell, then the holding register. A
configuration write takes the write port at once and a write-back that meets
it moves to the holding register, which the bypass covers. The holding
register drains in the first cycle with neither a configuration write nor a
write-back. A newer write-back of the same flow cancels the held one. Cells
are never stalled for configuration. A configuration write that finds the
holding register occupied waits until it drains, which during an unbroken run
of kept cells to other flows is when the run breaks, or until a kept cell of
the held flow cancels the held write-back.

A configuration write is applied at the edge at which ``cfg_ack`` rises, and
every record of its flow still in the pipeline takes the new fixed fields at
that edge. A configuration read of the table takes the read slot of a cycle
without a cell and passes down the pipeline like a cell, with the bypass, so
it returns what a cell in that slot would have seen.

3.2 Queues and the burst bound
------------------------------

A feed link moves one cell every two cycles (two beats of 256 bits) and the
fabric can deliver one cell per cycle. The neighbor therefore guarantees the
burst bound of the interface specification (section 4.4): at most
ceil(W/2) + 4 cells for one slice in any W cycles, counting cells lost in the
fabric. After a window of W cycles at that bound the queue and the link hold at
most ceil(W/2) + 4 - floor(W/2) <= 5 cells, which the four-cell queue and the
cell on the link take.

Gap fill takes no link time. A gap of g cells needs 56 g zero bytes (3.5 g
words), and writing them before the cell at two words per cycle would hold
``feed_ready`` low for up to 16 cycles. At the bound the queue can be empty
when the revealing cell arrives and then receive 4 + S/2 cells during a stall
of S cycles, so any stall of more than a cycle or two loses cells that the
bound allows, and the cells lost in the fabric give no link credit once the
queue has run dry. The slice therefore reserves the gap's words at once and
writes the whole zero words in the background (section 3.4). Normal cells,
fill cells, gaps of 1 to 8 cells and recentres never hold ``feed_ready`` low
within the bound, so the four-cell queue is enough. Section 3.4 sizes the zero
engine for the gaps that can wait at once.

3.3 Slice data flow
-------------------

The OPU4 payload is handled as a continuous stream of tributary slot bytes.
Slots TS1 to TS80 repeat in order over the payload columns of each row, across
rows and frames, and restart with each multiframe. A group is one byte of each
of the 80 slots, which is five lane words, and carries one GMP word of each
tributary, one byte in each of its slots.

``slice_feed`` appends the 56 bytes of each cell (or its fill) to the
tributary's byte stream and writes complete 16-byte words into the banks. The
writer runs ahead of the lanes, independent of ``tim_word``, whenever staging
has room. For each group ``slice_gmp`` decides data or stuff for each
tributary, ``slice_fetch`` takes the bytes of data words from per-tributary
prefetch buffers and refills them from the banks, and ``slice_scatter`` writes
16 slot bytes per cycle into ``slice_stage`` at their slot positions.
``slice_out`` reads staging in slot order, one word per ``tim_word``, inserts
the overhead and registers the word.

3.4 FIFO banks
--------------

The four banks of a slice are single-port 256 x 128 macros, 1024 words in all.
A word address a of tributary t is in bank (a + t) mod 4. Consecutive words of
a tributary therefore rotate over the banks, the words of one cell land in
distinct banks, and tributaries at equal rates with aligned regions read
different banks in the same cycle. The bank load is derived in the following
table.

============================================  ======================  ===========
Access                                        Rate                    Words/cycle
============================================  ======================  ===========
bank capacity (4 single-port banks)           one access per bank     4.00
writes, one cell per two cycles               56 bytes / 2 cycles     1.75
gap zero words (background, spare cycles)     up to 4 words           -
reads, writer at full speed                   16 slot bytes / cycle   1.00
reads, average at the ODU4 rate               13.0 bytes / cycle      0.81
worst sum (writes and peak reads)                                     2.75
============================================  ======================  ===========

Each bank has one write slot. Reads take a bank first, but a write that has
waited one cycle takes the bank in the next cycle whatever the reads want, so a
write slot is free again at most two cycles after it was filled. A cell writes
at most one word into each bank and the link brings at most one cell every two
cycles, so cell writes never find a slot busy.

Gap words take a bank only in a cycle with no read and no slot write there,
unless a read took the bank from a waiting gap word. That word then takes the
bank in the next cycle that no aged slot needs (the force), so it never delays
a cell write. Slot writes neither set nor clear the force, and the gap word's
own write clears it. A read therefore waits at most three cycles for writes (an aged slot, a forced gap word and a
second aged slot).

The zero words of a gap go to the slice's zero engine. Its entries hold up to
eight gaps of each tributary, the one being issued and up to seven waiting in
the order in which they arrived, and a gap leaves its entry when its last
words are issued. The engine issues four consecutive zero words of one gap
(a group) at a time, one to each bank, into a queue of two issued words per
bank. A group is issued only while every bank has a free place, so a delayed
bank holds up the others by at most one group. The tributary with the most
entries is served first, ties in turn after the last one served. The choice
is registered, and the entries and the issued words change only when a group
is issued, so a tributary's words are always covered by its entries, its
issued words or its lead words. Lead words (the residue of the earlier cells
with the first zero bytes of the gap) are held in six registers, allocated in
rotation, and only the oldest is written, ahead of the issued words in its
bank.

A bank spends at most two cycles on each zero or lead word (a read can take
the first one) and one on each cell word. The lead word of a gap lies in a
bank with the fewest of the gap's zero words. The following table gives the
busiest bank's cycles for a gap of g cells and its cell, which is always less
than the 2 (g + 1) cycles that they take of the burst bound.

====  ====================  ==========
g     Busiest bank, cycles  2 (g + 1)
====  ====================  ==========
1     3                     4
2     5                     6
3     7                     8
4     9                     10
5     11                    12
6     13                    14
7     15                    16
8     15                    18
====  ====================  ==========

Every bank therefore gains at least one cycle per gap and drains any backlog.
The backlog of one tributary is largest when a gap of 8, whose cells were lost
before a pause, is followed by nine back-to-back cells with every other cell
lost and then by every other cell lost at the bound. Counted cycle by cycle
with a read asking in every bank in every cycle (so every slot waits for its
aged cycle and every gap word for its force), with the two-word queues, the
registered choice and the lead words in their banks, that pattern fills eight
entries of the tributary, which sets their number. The count is the cycle
model ``model/zero_engine.py`` (revision 1.2; earlier revisions stated the
count without the model). Random patterns at the bound over one to ten
tributaries, each with a gap of 8 revealed at the start, need seven at most.
The pattern needs nine (ten in two of the sets of tributaries) when gaps of 8
of other tributaries are revealed at link rate just ahead of it, still within
the bound, because their first groups take the issued places of every bank.
The entries are left at eight. A tributary's recentre or reset drops its
entries, issued words and lead words. Words below the new write pointer are
stale after a recentre in any case, and words above it are written by later
cells.

A gap cell waits, with ``feed_ready`` low, while its tributary's eight
entries are in use or, for a gap that shares the residue, while the next lead
word register in turn is in use and no steal writes its word in that cycle.
Only the entry wait occurs within the bound, with reads asking in every bank.
With gaps of 8 ahead of the worst pattern the entries fill, and the gap cell
waits for up to 6 cycles in the model, the next such wait starting 12 cycles
after the first at the soonest. Gaps of 1 of nine tributaries with residues,
revealed back to back with their lead words in one bank, hold five of the six
lead word registers at the peak in the cycle model, and no gap cell waits for
one.

The ingest's queue takes a wait only as far as the following count allows.
Counted in beats (two per cell), the queue and the link of a slice hold at
most 1 + (E - E0) + S - 2L beats in any cycle. E is the largest 2n - W of the
cells sent to the slice over windows ending in that cycle, E0 its value in
the last cycle in which the link was idle, S the cycles of ``feed_ready`` low
and L the cells lost in the fabric since then. A kept cell adds two beats
while E rises by one and the link takes one beat, a lost cell raises E alone,
and an idle cycle lowers both, so only a cycle of ``feed_ready`` low adds a
beat beyond E. Four queued cells and a loaded link are 10 beats, and a cell is
dropped for every two beats by which the count passes 10. Within the bound
E - E0 is at most 9, so the queue drops nothing while ``feed_ready`` stays
high, and nine back-to-back cells followed by one every two cycles keep it
full. The count at the entry wait is given in the following table, at the
largest value found by the cycle model.

====================================  ========  ===========  ======  ==  ==  =====  ==========
Wait                                  Longest   Next wait    E - E0  S   L   Count  Drops
====================================  ========  ===========  ======  ==  ==  =====  ==========
gap entries, gaps of 8 ahead          6 cycles  12 cycles    1       5   1   5      0
====================================  ========  ===========  ======  ==  ==  =====  ==========

The entry waits come with cells lost in the fabric, and the queue takes them
in every pattern of the model and in the RTL runs, which rests on those runs.
Lead words of gaps revealed back to back cause no wait, so the count stays at
or below 10 beats and no cell is dropped within the burst bound of the
interface specification (section 4.4), in the cycle model and in the RTL runs
(run record of the zero engine).

Each bank serves at most one read per cycle, so up to four reads are made in a
cycle. A bank grants the asking tributary with the lowest number. A tributary
stops asking once its four prefetch words are claimed, and its next word lies
in the next bank, so no tributary is held off for long. The fill of a
tributary counts the readable words handed to the write slots and not yet
read, so it stops ahead of the first zero word not yet written. A read of a
word still in its slot waits for the write. The recentre target of a cell is
formed in the cycle in which the cell is checked, from the read pointer one
word on if a read of that tributary is granted in that cycle, and the
tributary's reads are held during the recentre write, so the target comes
from the read pointer that stands until the write.


4. Justification
================

The multiplexing follows ITU-T G.709 "Interfaces for the optical transport
network": the OPU4 tributary slots and the ODTU4.ts of clause 19, the generic
mapping procedure of Annex D, the justification control and the multiplex
overhead (MSI, OMFI) of clause 19, and the frame alignment (MFAS) and payload
structure identifier overhead of clause 15. The exact byte positions are in the
interface specification, section 5.4.

4.1 Tributary slot stream
-------------------------

A row carries 3,808 payload bytes, 3,800 of them in tributary slots and 8 of
fixed stuff, so a frame carries 15,200 slot bytes, 190 groups of 80 bytes.
Because 3,800 is 47.5 groups, the second and fourth rows start at TS41. Over a
multiframe of 80 frames a tributary slot carries 15,200 bytes, so the ODTU4.ts
of a tributary with M slots has 15,200 GMP words of M bytes per multiframe, and
Cm counts how many of them carry data.

4.2 Cm
------

The nominal Cm comes from the rate word that the ingress measured and sends in
each cell (Cm x 1024). The FIFO fill corrects it. The deviation of the fill
from half the region, divided by 4 and limited to -64 to +63, is added, and the
sum is limited to 0 to 15,200. The ranges are derived in the following table.

=================================================  ====================
Quantity                                           Value
=================================================  ====================
multiframe period (80 frames)                      93.42 us
Cm of an ODU2 in an ODTU4.8                        14,650.6
Cm of an ODU2e in an ODTU4.8                       15,179.3
largest rate word (15,200 x 1024)                  15,564,800 < 2^24
largest correction of an ODU2 (64 words of 8 B)    4,400 ppm
=================================================  ====================

The correction range is far above the clock tolerance of the clients, so the
loop can hold each FIFO near half full. The Cm computed at the start of a
multiframe is sent in the JC bytes of that multiframe and used in the next, so
the far end knows each Cm before it applies. A tributary activated at a
boundary uses Cm = 0 (all stuff) in its first multiframe, while its JC bytes
announce the Cm of the second.

At the writer's multiframe start every tributary's cm_cur takes its cm_next.
The new cm_next values are then computed one tributary per cycle by one shared
adder instead of ten. The rate register, fill and size of tributary t are
registered t + 1 cycles after the start and its result is written a cycle
later. The fill moves by only a few words in these 11 cycles, and all results
are in place long before the first JC bytes that carry them.

4.3 Sigma-delta decision
------------------------

Each tributary has an accumulator that is cleared at group 0 of a multiframe.
For group g the group is data when acc + Cm >= 15,200 (then acc takes
acc + Cm - 15,200), otherwise stuff (acc takes acc + Cm). This spreads the Cm
data words evenly over the 15,200 groups and equals the distribution rule of
G.709 Annex D, (j x Cm) mod 15,200 < Cm with j = g + 1. The ten decisions of
a group, one comparison and one addition each, are made in the cycle in which
the group's first window is planned (section 5.1).

4.4 Overhead
------------

The JC bytes of a tributary are sent in the tributary slot overhead of its
highest slot n, which appears in the frames with OMFI = n - 1. JC1 and JC2
carry the 14-bit Cm with the increment and decrement indicators at 0, JC3 a
CRC-8 (x^8+x^3+x^2+1) over them. JC4 to JC6 carry ΣCnD and its CRC-5. No ΣCnD
is sent, so they are all zero. The PSI is sent one byte per frame indexed by
MFAS, with payload type 0x21 and one MSI byte per slot that carries the
tributary port number. The OMFI (0 to 79) is in the fourth overhead row of each
frame.

4.5 Maintenance signal
----------------------

Revision 1.2 adds ODU4-AIS on command (interface specification, section 5.8).
``FORCE_AIS`` is a core-domain register of ``slice_regs`` at word 0x48, reset
by the slice's core reset. ``slice_out`` holds ``AIS_ACTIVE`` and loads it
from ``FORCE_AIS`` when its timing input register holds the first word of a
frame, at the same edge at which the word assembly register takes word
(0, 0). From that edge the output register takes the assembled word ORed with
a mask, all ones except bytes 0 to 13 of word (0, 0). Nothing else in the
slice reads either bit, so cells, FIFO, Cm, justification, staging and
counters run as without AIS. The mask adds one OR gate level and a 128-load
fan-out of ``AIS_ACTIVE`` ahead of the output register, whose inputs come from
the word assembly register only, so the path is short. At the top,
``emux_cfgx`` maps slice word 0x48. The change was made as an ECO on release
1.1's routed slice and top (section 11).


5. Writer timing
================

5.1 Pipeline
------------

The writer handles a group as five windows of 16 slots and writes one window
into staging per cycle. A window is planned one cycle ahead (``slice_scatter``
looks up the owner of each slot in the active TS map and the byte offset of the
slot within its tributary's share). When the planned window is the first of a
group, ``slice_gmp`` makes the group's data or stuff decision for all ten
tributaries in the same cycle. A planned window is written into staging in a
cycle in which staging has room for 16 bytes and the prefetch ring of every
tributary that takes bytes from the window holds them. In that cycle each
slot's byte is selected from its tributary's ring (or 0x00 for stuff and
unassigned slots), the 16 bytes are written into staging, the ring heads
advance and the next window is planned. The bytes are readable by
``slice_out`` in the next cycle.

The window that ends a multiframe is followed by two idle writer cycles. In
the first the writer's multiframe start takes effect (an apply, cm_cur taking
cm_next, the accumulators cleared), and in the second the first window of
group 0 is planned and decided with the new active set. The slot count M_t
and the highest slot of each tributary are summed over the windows of a group
and take effect when its last window is planned, so each group uses the
counts of the group before it. They change only at an apply, which is why the
slots of a tributary that stays enabled must not change.

Each tributary has a ring of four prefetch words. Ring slot s holds the
words whose address is s mod 4 and is filled from bank (s + t) mod 4. The
tributary asks for a bank read whenever it holds or awaits fewer than four
words. A word granted in a cycle is read from the bank at the end of that
cycle, lands in the ring at the end of the next, and can be taken by the
window written in the cycle after that. Grants follow section 3.4 (one read
per bank and cycle, lowest tributary first).

The following table shows group g, decided in cycle 0, and the start of group
g+1 without stalls. The refills are those of ten equal-rate ODU2 tributaries
whose ring heads all free a word in the same window. The bank skew spreads
their ten reads over the banks as 3, 3, 2 and 2. Window k of group g is
labelled g.k.

=====  =======================  =======  ========  ===============================
Cycle  Plan and decision        Write    Readable  Refills
=====  =======================  =======  ========  ===============================
0      g.0, decision of g
1      g.1                      g.0
2      g.2                      g.1      g.0       10 requests, 4 granted
3      g.3                      g.2      g.1       4 granted, 4 words in the rings
4      g.4                      g.3      g.2       2 granted, 4 words in the rings
5      g+1.0, decision of g+1   g.4      g.3       2 words in the rings
6      g+1.1                    g+1.0    g.4
7      g+1.2                    g+1.1    g+1.0
=====  =======================  =======  ========  ===============================

Decision, FIFO reads, prefetch and scatter of group g are complete in cycle 6,
within two five-cycle groups. A ring that has freed a word still holds three,
which is six data groups (30 cycles) of an ODU2 and three groups (15 cycles)
of a tributary with 16 slots. In the worst case all ten refills fall on one
bank, and with a forced write in every other cycle they take 20 cycles. That is
within the 30 cycles of reserve of ten ODU2s, and at most five tributaries of 16
slots fit into 80 slots, which take 10 cycles against 15.

A data word is due when its group is decided. The decision counts the
tributary's words in the FIFO, in the ring and on their way from a bank, less
the bytes already taken from the ring's head word and those of the window
written in the same cycle. If these hold fewer than M_t bytes the word is an
underrun, sent as M_t zero bytes and counted. If the bytes are in the FIFO but
not yet in the ring when the window is due, the writer waits for them instead
of sending zeros. A data word whose tributary has at most one prefetch word
held or on its way, with too few bytes in it, is an underrun, and the
tributary's data words stay underruns until its four prefetch words are
claimed. A ring refilling after its FIFO ran empty therefore never holds the
writer.

5.2 Staging depth
-----------------

The writer needs room only for its next window, and the output frees staging
in 8-byte chunks as it reads. In the second and fourth rows the lane words
start 40 bytes into a group, 8 bytes off the writer's 16-byte windows, so every
third word holds the last 8 bytes of one group and the first 8 of the next.
Freeing 8-byte chunks releases both halves as soon as the word is read.
Freeing whole groups would hold a group's space until its last byte is read, up
to five words later.

The following table gives, for each depth, the longest path from the room
check to readable staging bytes that still delivers all lane words in time. It
was counted cycle by cycle over six frames of the lane word pattern at the
default ``CADENCE``, with the writer at one window per cycle. The path of the
design takes 1 cycle (room seen and window written in one cycle, readable in
the next). The last column gives the fewest bytes staged beyond the word
being read with that path and 8-byte freeing.

================  =======  ==============  =============  ========  ============
``STAGE_GROUPS``  Staging  Longest path,   Longest path,  Margin    Least bytes
                  bytes    8-byte freeing  whole groups   (cycles)  staged ahead
================  =======  ==============  =============  ========  ============
2                 160      8               4              7         104
3                 240      14              10             13        184
4                 320      21              16             20        264
================  =======  ==============  =============  ========  ============

Every depth from 2 to 4 keeps up. Depth 2 relies on 8-byte freeing only once
the path grows beyond 4 cycles. The writer produces 16 slot bytes per cycle
against 13.0 bytes per cycle needed by the lane on average, so it idles about
19% of the time. The two idle writer cycles at each multiframe start leave the
longest paths unchanged and lower the least bytes staged ahead at depth 2 to
88, counted with a multiframe start after every frame.

If the writer ever falls behind, the output still takes each payload word
from staging on time, sends zeros for the bytes that are not there and moves
its read position on. The occupancy of staging may then go negative, and the
late windows land behind the read position and are never read. Every later
word therefore keeps its place in the frame, and the writer, being faster than
the lane, catches up without a restart.

``STAGE_GROUPS`` is set to 2, the least depth and the smallest slice. Each
further group adds 80 bytes of window registers with their read selects.
Synthesis of commit 5c832e0 at each depth (slow corner, 1.0 GHz, registers
kept, the parameter set for the run) gave the sizes in the following table,
with standard cells only.

================  ======  ==========  =======================
``STAGE_GROUPS``  Cells   Registers   Staging buffer registers
================  ======  ==========  =======================
2                 56,326  12,966      1,337
3                 57,578  13,621      1,992
4                 59,554  14,276      2,647
================  ======  ==========  =======================


6. Frame timing
===============

6.1 Flywheel
------------

``emux_timing`` runs a flywheel that expects a frame every ``FRAME_PERIOD`` /
256 cycles and spreads the 956 words of a frame over ``CADENCE`` cycles. The
reset values follow from the ODU4 rate of 104.794 Gb/s. The sizes are derived
in the following table.

=============================================  =====================================
Quantity                                       Value
=============================================  =====================================
ODU4 frame (4 x 3,824 bytes)                   15,296 bytes, 956 words of 16 bytes
frame period at 1.0 GHz                        1167.695 cycles
``FRAME_PERIOD`` reset value                   298,929 (1167.691 cycles)
lane valid share                               956 / 1167.69 = 81.87%
``CADENCE`` + ``WINDOW`` (reset values)        1159 + 8 = 1167 <= 1167.69
=============================================  =====================================

The reset value of ``FRAME_PERIOD`` is 3.5 ppm short of the nominal period,
which matters only while freewheeling (one cycle in about 250 frames).

Every accepted pulse re-anchors the flywheel, so the lanes follow the framer
without drift. Because the words of a frame are spread over ``CADENCE`` cycles,
fewer than the period less the window, a frame is complete before the earliest
pulse that can be accepted for the next one. A frame is therefore cut only by a
resynchronization, which the slices see as a multiframe start that staging is
not aligned to, and they restart at group 0 with a counted slip.

6.2 Latency
-----------

The latency from the frame pulse at its pin to word 0 of the frame at the lane
pins is limited to 9 cycles and must be equal for all four slices, so the far
slices set it. All paths carry the same registers, listed in the following
table, and near slices get the same stations as far ones.

===================  ===================================================  ======
Stage                Register                                             Cycles
===================  ===================================================  ======
pulse capture        top input register at the pin                        1
frame start          ``emux_timing``                                      1
timing broadcast     ``emux_station``                                     1
slice timing input   slice input register                                 1
word assembly        ``slice_out`` staging read and overhead insertion    1
slice output         slice output register                                1
output station       ``emux_station``                                     1
retiming             ``emux_retime`` at the pin                           1
total                                                                     8
===================  ===================================================  ======


7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to each
other, and only the top holds ``apb_clk`` registers.

===========  ===========  ===================  ================  ========================
Clock        Port         ``func`` period      ``shift`` period  Uncertainty (hold, setup)
===========  ===========  ===================  ================  ========================
``clk``      ``clk``      1.0 ns               10 ns             8 ps, 30 ps
``apb_clk``  ``apb_clk``  10 ns                10 ns             8 ps, 30 ps
===========  ===========  ===================  ================  ========================

The timing corner is SS, 0.63 V, 100 C. Control signals cross between the
domains only through ``sync_bit``. Configuration accesses cross by a four-phase
request and acknowledge, and their address and data cross without
synchronizers because they are held stable while the request is up.

The constraints do not declare the two clocks as asynchronous groups, because
that would leave the held address and data without any bound. Every path
between them instead gets a maximum delay of 1.0 ns (one core period, clock
latency ignored) and no hold check. The held data then settles well inside
the two cycles that the synchronized request or acknowledge takes. The reset
pins get an input delay of 0 in their own domain and the same bound, so that
the paths into the first synchronizer stages are timed.

7.2 Resets
----------

Each domain has its own reset pin (``rst_n``, ``apb_rst_n``). The pin reaches
only a ``sync_bit`` in ``emux_rstgen``, followed by one register, so both
assertion and release are synchronous. An asynchronous assertion that reached
synchronous-reset registers directly could corrupt state that a running domain
depends on. Control registers use a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous one, and data path registers have none. The
partitions receive the core reset through one more register. A pulse at a pin
must last at least 3 cycles of its clock, so that at least two clean low
samples reach the synchronizer even when both edges of the pulse are sampled
metastable.

A core reset in progress is held while the APB reset is asserted and for 48
``clk`` cycles after its release, seen through a third ``sync_bit`` in the
``clk`` domain. Before the APB domain's reset has acted, its transfer
registers are arbitrary and the core could take a request from them, which
is the case of both pins driven from one power-on source. The 48 cycles cover
the APB synchronizer, the APB reset register, one ``apb_clk`` cycle in which
the request is cleared and the core's request synchronizer, with 15 cycles of
margin at 100 MHz. An APB reset never starts a core reset, so it leaves a
running core alone.

A core reset alone clears the core's configuration, counters, flow valid bits
and state, and the APB domain keeps running and answers core accesses with an
error. The core reports its reset to the APB domain by a four-phase handshake
of its own, and the configuration transfer takes no request in the core until
the handshake has ended. The reset sets the core's side of the handshake,
and the status stays up for at least 128 cycles, by which time the
acknowledge of an ``apb_clk`` of 40 MHz or more has come back. The handshake
then starts from a known state even after an APB reset that ran while the
core was not yet reset, when the acknowledge is unknown until it has seen the
status. The APB domain learns of a reset a
few ``apb_clk`` edges late and can raise a request in between, which would
otherwise run in the freshly reset core, and a status held for a fixed time
could be missed at a slow ``apb_clk``. An APB reset alone clears the
APB-domain registers, and the core keeps its configuration and traffic. Slice configuration takes effect only on an
apply command at a multiframe boundary, and software enables a flow only after
its tributary is active.

7.3 Modes, scan and clock gating
--------------------------------

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(both 1, both clocks at 100 MHz). Scan is inserted after synthesis in each
partition and in the top. Chains stay inside their partition and clock domain,
as the following table shows.

===========  ======================  ==============
Level        Chains                  Clock
===========  ======================  ==============
ingest       4                       ``clk``
each slice   4                       ``clk``
top          2                       ``clk``
top          1                       ``apb_clk``
total        23 at the top pins
===========  ======================  ==============

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``clock_gate``. Their test
enable is driven by ``scan_en``, so capture cycles exercise the functional
enables. Before the clock tree is built the flow swaps every gate for its SLVT
twin of the same drive, because a gate sits high in the tree and its enable
arrives from registers clocked later. Each memory's clock pin gets a tree
buffer of its own beside the memory, hung from the nearest leaf of the
register tree, instead of a separate macro tree.

The implementation flow reads the constraints in a third setting of its own.
It has the ``func`` periods, but ``scan_en`` and ``test_mode`` are left free
instead of held at 0, so that hold repair also covers the scan shift paths.
Sign-off times ``func`` and ``shift`` as given above.

SLVT is limited to 28% of the cells at each level. Synthesis may use LVT,
RVT and SLVT cells and takes RVT wherever timing allows, so most cells are
RVT (15.9% SLVT in the slice, 5.6% in the ingest and 2.3% at the top in runs
route-4 and route-5).


8. Memories
===========

The two macro kinds are given in the following table. Both have a typical
timing view only, so timing figures through them are estimates and
carry a 10% derate.

===========================  ========================  ============  ====================================
Instances                    Macro                     Size (um)     Use
===========================  ========================  ============  ====================================
slice ``u_bank0`` to 3       ``fakeram_256x128``       16.72 x 84.0  FIFO banks, single port, read data
                                                                     registered
ingest ``u_table0`` to 3     ``fakeregfile_128x64``    8.36 x 33.6   flow table, one read and one write
                                                                     port on ``clk``
===========================  ========================  ============  ====================================

The project has its own behavioural model of each macro, because the model
shipped with the PDK for the register file is wrong. A read and a write of the
same register file address in one cycle give undefined read data, and the
design never depends on it.


9. Floorplan
============

9.1 Arrangement
---------------

The die is a rectangle of about 2:1 with the long side north. The partitions
follow the lane order of the north edge. Slice 0 and slice 3 stand against the
north edge under the pins of lanes 0 and 1 and of lanes 2 and 3. The ingest
stands against the north edge under the fabric bus, and slices 1 and 2 stand
below it, so their outputs run north through the channels between the ingest
and the near slices. Slices 2 and 3 are mirrored (MY). Each slice has its feed,
timing and configuration pins on the part of its north edge toward the
ingest, and its output pins on the part toward its lane. The feeds of slices 1
and 2 therefore cross the channel below the ingest and never share the channel
between them. The APB and configuration logic sits south-west below slice 0,
and the output retiming registers and timing stations lie in a strip along the
north edge.

The sizes are derived by ``make plan`` from the synthesized netlists at the
specified utilization, which counts the standard cells after the scan swap
and the macros against the core area. The floorplan check holds each
partition to its target within one point on this measure. Release 1.0 kept
the first outline when the zero engine of commit b446793 added 6,046 cells to
the slice, so its slice stood at 56.5% on this measure (59.0% of all cells
after global placement). Release 1.1 re-plans every level around the size
after the zero engine. The sizes are given in the following table, with the
first plan and release 1.0 as history.

=================================  ==================  ==================  ==================
Item                               First plan          Release 1.0         Release 1.1
=================================  ==================  ==================  ==================
slice                              112 x 180 um        138.24 x 213.84 um  145.152 x 216 um
slice utilization                  53%                 56.5%               53.2%
ingest                             236 x 52 um         281.66 x 58.32 um   295.488 x 51.84 um
ingest utilization                 54%                 50.0%               54.2%
channels beside the ingest         12 um at most       10.37 um            10.368 um
channel below the ingest           12 um at most       10.80 um            8.64 um
channel between slices 1 and 2     12 um at most       5.18 um             5.184 um
north strip of the top             about 12 um         12.96 um            15.12 um
die                                about 500 x 265 um  596.16 x 304.56 um  623.808 x 300.24 um
die aspect                         about 2:1           1.96                2.08
=================================  ==================  ==================  ==================

The sizes add up as follows. Across, two slices, the ingest, two channels and
two margins of 8.64 um take 8.64 + 145.152 + 10.368 + 295.488 + 10.368 +
145.152 + 8.64 = 623.808 um, and slices 1 and 2 with their channel take
145.152 + 5.184 + 145.152 = 295.488 um under the ingest. Down, the margin, a
slice, the channel, the ingest and the strip take 8.64 + 216 + 8.64 + 51.84 +
15.12 = 300.24 um, which leaves 69.12 um under slices 0 and 3 for the APB and
configuration logic and the stations. The die is 187,292 um\ :sup:`2`.

Two channel widths are set by what they carry. Slice 1 turns its 131 lane
outputs west in the channel below the ingest, and at 6.48 um that channel
overflowed in global routing by up to 4 of 22 horizontal tracks a tile at its
west end, so it is at least 8 um wide. The channels beside the ingest carry
the lane outputs of slices 1 and 2 north, and keep release 1.0's 10.37 um.
The feeds of slices 0 and 3 leave the ingest at the ends of its north edge,
two M5 tracks a pin, and run along the north strip to the slices' north
edges. From the ingest's side edges they climbed the channels beside it, and
the channels' tops overflowed. About 490 wires then turn west in the strip
over slice 0 (lane 1's outputs, and the feed, timing and configuration of
slice 0), and as many east over slice 3, so the strip is 15.12 um tall. At
12.96 um its horizontal tracks overflowed there.

The partitions are placed as in the following table. The origins are the
lower left corners in the die, and the y origins lie on an 8.64 um grid, twice
the 4.32 um pitch of the M6 straps.

==========  ===================  ===========
Instance    Origin (um)          Orientation
==========  ===================  ===========
u_slice0    (8.640, 69.120)      R0
u_slice1    (164.160, 8.640)     R0
u_slice2    (314.496, 8.640)     MY
u_slice3    (470.016, 69.120)    MY
u_ingest    (164.160, 233.280)   R0
==========  ===================  ===========

The banks of a slice stand in two facing pairs (MY and R0) on its south edge,
each pair with a 10.8 um access channel between its pins. The ingest's tables
have the same arrangement in its middle.

9.2 Pins
--------

The north edge carries the neighbor's frozen order, from west to east, given in
the following table. Within each group the data bus comes first with bit 0
westmost, followed by its control pins.

=====  ===================================================================
Order  Group
=====  ===================================================================
1      lane 0: ``odu0_data[0]`` to ``[127]``, ``odu0_valid``, ``odu0_fs``,
       ``odu0_mfs``
2      lane 1, as lane 0
3      ``frame_pulse``
4      fabric bus: ``fab_data[0]`` to ``[511]``, ``fab_valid``
5      lane 2, as lane 0
6      lane 3, as lane 0
=====  ===================================================================

The APB pins are on the west edge. Clock, reset and scan pins are on the south
edge.

9.3 Power grid and IR drop
--------------------------

Partitions route on M1 to M6 and have their supply pins on M6 straps. The top
routes signals on M1 to M7, and M8 and M9 carry its power mesh, fed at points on
M9. M8 runs in the same direction as M6 and cannot land on the partition pins,
so the top adds M7 strap pairs over each partition and places the partition
origins on a multiple of the M6 strap pitch. M8 and M9 carry supply only and
no signal, so they can be dense; their via stacks to M7 take M7 tracks where
they land.

The pitch of a partition's M7 pairs follows from its current and its M6 pins.
A load anywhere on an M6 pin lies at most half a pitch p from a pair, and its
current reaches the pairs on both sides, so the drop along the pin is at most
I r p / 4 for a pin current I and a pin resistance r of 1.32 ohm/um (0.38 ohm
a square at 0.288 um). The pitch is sized for 5 mV there, with each
partition's current at its power in the workload of release 1.0 plus a fifth,
shared by its M6 pins on each rail. The rest of the top's 10.7 mV is left to
the mesh. The pairs start half a pitch from each partition's edge, whatever
the partition's width, as given in the following table.

=========  ========  =======  ===========  ===========  ==========
Partition  Current   M6 pins  Pin current  Pitch limit  M7 pitch
=========  ========  =======  ===========  ===========  ==========
slice      60 mA     49       1.22 mA      12.38 um     10.368 um
ingest     73 mA     11       6.64 mA      2.28 um      2.160 um
=========  ========  =======  ===========  ===========  ==========

Release 1.0 put one pair of each partition on its vertical centre line,
where the sign-off's drop analysis draws a partition's whole current (commits
1c7a206 and c0adc30, after the closing runs signoff-2 and signoff-3 read
3.39% and 2.15% at the ingest). That grid was shaped to the analysis rather
than to the partitions, and release 1.1 replaces it.

The grid layers are given in the following table. The M6 straps have the same
pitch and rows in the partitions and in the top.

=====  =============  ============  ============================================
Layer  Pitch (um)     Levels        Use
=====  =============  ============  ============================================
M1     0.54           all           cell rails
M2     0.54           all           cell rails
M5     2.592          partitions    straps, at half the top's pitch to keep the
                                    drop beside the memories within budget
M5     5.184          top           straps
M6     4.32           all           straps, the partitions' supply pins
M7     10.368         top           strap pairs, and over each partition at
                                    the pitch of its own current
M8     5.76           top           power mesh
M9     10.368         top           power mesh, the top's supply pins (57 a
                                    rail)
=====  =============  ============  ============================================

The static IR drop is limited to 2.5% per rail. The drops of the two levels
add, so the limit is split as in the following table, at 0.63 V.

=============  ==========  ========  ==================================================
Level          Share       Drop      Covers
=============  ==========  ========  ==================================================
partition      0.8%        5.0 mV    partition grid from its M6 pins down
top            1.7%        10.7 mV   top mesh and the V6 and V7 stacks to the partition
                                     pins
total          2.5%        15.8 mV
=============  ==========  ========  ==================================================

The macro power assumed is 3 mW for each 256 x 128 and 2 mW for each 128 x 64
macro, 56 mW for the 20 macros.


9.4 Spare cells
---------------

Every level carries spare cells, so that a later revision can change logic in
the metal and via layers alone. The spares are sized for the change that
such a revision is expected to make: about 40 gates and two flip-flops in one
place, for example a new configuration bit with its decode at a slice's
``slice_regs``, or a changed field check at the ingest's row of flow tables.
They stand in islands, each of which holds the cells given in the following
table (LVT, the base flavour).

===========  =====  ======  ==========================================================
Cell         Count  Tie     Use
===========  =====  ======  ==========================================================
NAND2x1      3      logic   decode and enables
NOR2x1       3      logic   decode, synchronous reset of a spare flip-flop
INVx2        2      logic   polarity, a mux's select
BUFx2        2      logic   a long net, a hold fix
AOI22x1      1      select  two-way select, inverted
OAI22x1      1      select  two-way select, inverted
AO22x1       1      select  two-input mux with one inverter (the kit has no mux cell)
XOR2x1       2      select  compare, parity, a counter or subtractor bit
XNOR2x1      2      select  compare
SDFHx1       2      flops   register bit, the scan flip-flop of the flow
TIELOx1      3              ties of the island's inputs
===========  =====  ======  ==========================================================

An island holds 17 gates, 2 flip-flops and 3 tie cells, 2.77 um\ :sup:`2`. A
change of 40 gates and two flip-flops draws on the three islands nearest to
it, and a 7-bit subtractor (14 XOR-class gates) on four. Each input is tied
low. The logic tie holds 16 pins, the select tie 20 and the flip-flop tie 6,
so no tie cell drives more than 20 pins. No spare output drives anything.

The islands stand on a grid over the core. The pitch is the core's width and
height divided by the least whole number of columns and rows that keeps it
at or below 50 um, and the islands stand at the centres of the grid's
fields, so every standard cell lies within half a field's diagonal of an
island (at most 35.4 um). A place inside a macro's keep-out moves out of it
along the row, past any keep-out that abuts. In a partition it then splits
into two islands, one on each side, because the nearest side alone left
cells on the far side up to 39 um from an island (at the ingest's row of
flow tables). The grid and the counts of the partitions are given in the
following table.

======  ==================  ======  =============  ======  =======  ====================  ==========
Level   Core (um)           Grid    Pitch (um)     Split   Islands  Area (um\ :sup:`2`)   Reach (um)
======  ==================  ======  =============  ======  =======  ====================  ==========
slice   142.992 x 211.680   3 x 5   47.66 x 42.34  2       17       47.1                  31.9
ingest  293.328 x 47.520    6 x 1   48.89 x 47.52  2       8        22.2                  34.0
======  ==================  ======  =============  ======  =======  ====================  ==========

Split counts the grid places that became two islands. The two of the slice lie where banks 1 and 2 stand back to back,
and their islands stand in the access channels of the two bank pairs. Those
of the ingest lie on tables 0 and 3, and their islands stand beside the
tables and in the access channels. The reach is the greatest distance of a
standard cell from its nearest island in the placement.

The top's own logic lies in the configuration corner below slice 0, in the
north strip, and in the channels and margins around the partitions. Its grid
has the same rule over the top's core (13 x 6 fields of 47.82 x 49.32 um).
A place over a partition moves to the nearest point outside it, and places
that land within half a pitch of an island already placed are dropped, so
the channels do not collect islands of several fields. Every other place is
kept, because the top's repair buffers are placed after the spares and fill
the channels. A first rule that kept only places within 35 um of a top cell
at global placement left two repair buffers in the channel between the
ingest and slice 3 up to 68.9 um from an island. The top's count and area are
given with its layout in the integration datasheet.

The spare gates and tie cells are kept from every later repair (dont_touch),
so they stay where the grid put them. The spare flip-flops stay free, because
the clock tree builder must connect them. Before the tree is built, each
island's first flip-flop is joined to the root clock of its neighbouring
registers, traced through their clock gates to the port, and never to a
gated clock: a register that a change builds on a gated clock would miss
every cycle in which the gate is shut. At the top, whose configuration corner
holds both domains, the second flip-flop is on ``clk`` in every island. A
spare flip-flop is therefore a balanced sink of its tree, and a register
with an enable takes the AO22 as its feedback mux. No scan flip-flop of the
kit has a reset (section 7.2), so a change that needs one builds a
synchronous reset with a NOR2 from the local core reset.

No spare output may drive anything, so the spare flip-flops stand off the
scan chains, with their scan input and enable tied low. They are created
after the chains are stitched. In shift mode such a flip-flop loads 0 and
disturbs nothing. A change that uses one joins it to the nearest chain of its
clock by metal (scan input from the stage before, output to the stage after,
enable from ``scan_en``), and the scan flush then traces the new chain. The
scan checks hold every other flip-flop to a chain and each spare flip-flop
either off the chains with its inputs tied or on a chain as a stage.

The spares are created after global placement by
``flow/scripts/spare_cells.tcl``, which finds the core, the macros and the
partitions by query and puts each island's cells at its place, and detailed
placement then legalizes them into free sites with the rest. They are placed
cells from then on, so the utilization of section 9.1 counts them: the slice
goes from 53.2% to 53.3% and the ingest from 54.2% to 54.3%. The floorplan
check holds the islands' count per level, their cell mix, their ties and
clocks (a spare flip-flop behind a clock gate fails), the distance from each
island to its nearest neighbour (at most 50 um), and the distance from every
standard cell to its nearest island (at most 36 um, which allows for
legalization), and it must fail on a copy of the placement with one island
removed and one spare input cut. The spare flip-flops on an ungated clock
draw about 0.8 uW each, under 0.1% of a slice's power, and their power and
drop are part of each level's sign-off figures.

10. Budgets
===========

10.1 Top ports
--------------

The top's port budgets in ``func`` are given in the following table. Delays are
counted from the mean clock arrival at the registers.

===================  ===========  ============
Ports                Input delay  Output delay
===================  ===========  ============
``fab_*``            0.40 ns
``frame_pulse``      0.50 ns
``odu*``                          0.45 ns
``apb_p*``           4.0 ns       4.5 ns
===================  ===========  ============

10.2 Partition ports
--------------------

The partition budgets are derived from the top floorplan and are given in the
partition constraints. A path across a partition edge has 970 ps (the period
less the setup uncertainty), split between the launch inside the launching
side, the wire at the top (pin to pin, with repeaters and pin buffers) and the
receive inside the receiving side, setup included. An input delay is launch
plus wire and an output delay is wire plus receive. The parts are sized as
follows.

* Wire, 300 ps. The longest partition link, the feed of a far slice, is about
  250 um. A repeated M4 or M5 wire with pin buffers takes about 200 ps for that
  at SS, and the rest covers detours through the channels and the 5% derate.
* Top station, 150 ps each way. A bare register with an output or input buffer.
* Partition register, 250 ps launch and 420 ps receive. Up to about 120 um of
  route inside the partition, and at most a little decoding before the input
  register.
* Fabric bus, 100 ps at the top after the neighbor's 400 ps, because the pins
  lie straight above the ingest.

The budgets are given in ps in the following table. All minimum delays are 0,
and the same figures hold in ``shift``.

======  ================================================  =========  =========  ======  ====  =======  ==========
Level   Ports                                             From       To         Launch  Wire  Receive  Port delay
======  ================================================  =========  =========  ======  ====  =======  ==========
slice   ``feed_valid``, ``feed_last``, ``feed_data``      ingest     slice      250     300   420      input 550
slice   ``feed_ready``                                    slice      ingest     250     300   420      output 720
slice   ``tim_*``, ``cfg_req``, ``cfg_we``,               station    slice      150     300   520      input 450
        ``cfg_addr``, ``cfg_wdata``, ``rst_n``
slice   ``cfg_ack``, ``cfg_rdata``, ``out_*``             slice      station    520     300   150      output 450
ingest  ``fab_valid``, ``fab_data``                       pins       ingest     400     100   470      input 500
ingest  ``feed``\ n\ ``_valid``, ``_last``, ``_data``     ingest     slice      250     300   420      output 720
ingest  ``feed``\ n\ ``_ready``                           slice      ingest     250     300   420      input 550
ingest  ``cfg_req``, ``cfg_we``, ``cfg_addr``,            station    ingest     150     300   520      input 450
        ``cfg_wdata``, ``rst_n``
ingest  ``cfg_ack``, ``cfg_rdata``                        ingest     station    520     300   150      output 450
both    ``scan_in``, ``scan_en``, ``test_mode``           top pin    partition  250     300   420      input 550
both    ``scan_out``                                      partition  top pin    420     300   250      output 550
======  ================================================  =========  =========  ======  ====  =======  ==========

The budgets hold only if the partitions keep three rules: no combinational
path from a partition input to a partition output, the feed link signals of
the ingest leave from registers, and ``feed_ready`` leaves the slice from state
registers with at most one gate after them. The ``tim_*``, ``cfg_*`` and reset
ports are driven by top registers, and the partition outputs are captured by
top station registers.


11. Status
==========

11.1 Revisions
--------------

The RTL was frozen at commit 700c8b8 ("Slice: fill sequence gaps in the
background, keep feed_ready high"). After the freeze an RTL change needs a
reason from a report, a review or a failing test, given in its commit. Two
changes followed, each reviewed before its RTL (design review, C1 to C10):
the hold of a core reset in progress until the APB domain's reset has acted
(commit d058af5, design review I1), and the zero engine that keeps up with
the burst bound (commit b446793, design review S1). The outlines at the
freeze were the die at 596.16 x 304.56 um, the slice at 138.24 x 213.84 um and
the ingest at 281.664 x 58.32 um. Release 1.1 re-planned them around the
slice's size after the zero engine (section 9.1), within the outline goals of
33,300 um\ :sup:`2` for the slice, 16,450 um\ :sup:`2` for the ingest and
198,000 um\ :sup:`2` for the top.

The revisions of the block are given in the following table.

========  ===============  ==============================================================
Revision  RTL              Change and reason
========  ===============  ==============================================================
1.0       700c8b8          first base layers
1.1       b446793          the zero engine that keeps up with the burst bound, with the
                           outlines re-planned around the slice's size
1.2       1.1 and a patch  the maintenance signal of section 4.5 as a functional ECO on
                           release 1.1's routed slice and top
1.3       93dc57c          revision 1.2's function taken into the source for new base
                           layers, four faults at the ports mended, and spare cells
                           at every level (section 9.4); outlines, pins and pin
                           order unchanged
========  ===============  ==============================================================

Revision 1.3 takes revision 1.2's ``MAINT`` register and ODU4-AIS into the
RTL, the testbench and the reference model (commit 1347237, whose synthesis
is equal, register by register, to revision 1.2's patched synthesis at the
slice and at the top). Its RTL freeze then moved to commit 93dc57c, which
mends four faults at the ports. A tributary's FIFO reads are held only during
a recentre write and no longer in every cycle in which one of its cells is
checked (section 3.4). A prefetch ring that refills after its FIFO ran dry
sends underruns instead of holding the writer (section 5.1). Six lead word
registers written oldest first remove the queue drops within the burst bound
(section 3.4). The core takes no configuration request after a core reset
until the APB domain has acknowledged the reset (section 7.2). Release 1.2
stays buildable from its own commit, which also holds its ECO configurations
(``emux_slice_ais``, ``emux_ais``) and the patch.

11.2 ECO stage
--------------

A later revision that changes only metal and via layers is made as an ECO on
the routed databases, using the spare cells of section 9.4. The ECO stage
synthesizes the new RTL with the released settings, lists the registers
whose next state the change touches by an equivalence run of the two
syntheses, copies their fan-in cones from the new synthesis into the routed
level, sweeps the old cones, places the new cells with every other cell held,
stitches new flip-flops into a chain of their clock, routes the touched nets
and repairs timing. Each ECO'd level has its own sign-off configuration with
the released limits and a frozen table of what may change.

The goals of an ECO's sign-off are set before its run, from the released
level and the patch, and never from the margin the level has:

- setup and hold slack at each mode and corner at least the released level's
  slack less 5 ps, or the patch's own cost where its synthesized paths show
  more, stated with its path,
- cells added and removed at most 1.25 times the patch's synthesized cells in
  the changed cones, and resized cells at most a tenth of those,
- nets rerouted at most 1.25 times the nets of the changed cones and their
  neighbours' pins, and no cell moved other than the new and swept ones.

A goal that the run misses is a finding of the ECO, not a reason to widen the
goal.

11.3 Sign-off
-------------

Every level is routed to GDS and goes through the whole sign-off at its own
level, with flat timing and flat static drop across the levels. The README
gives the latest run and its verdicts. Timing through the macros rests on their typical views only.
