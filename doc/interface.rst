.. ----------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and ordering rules
.. ----------------------------------------------------------------------------

===================================
Temuka-EMUX interface specification
===================================

Temuka-EMUX (``emux``) rebuilds four ODU4 streams from low-order ODU cells
delivered by the switch fabric. The ingest partition (``emux_ingest``) checks
each 64-byte cell, looks up its flow and passes the payload to one of four
slices (``emux_slice``). A slice holds up to ten tributaries in FIFO regions,
justifies them afresh with GMP and sends one OPU4 payload stream as 16-byte
lane words. The top holds the frame timing, the APB slave and the transfer of
configuration accesses into the core clock domain.

This document specifies what is seen at the ports and registers of the three
levels. How the design meets it is described in the Temuka-EMUX design
specification.


1. Conventions
==============

Byte j of a bus is bits [8j+7:8j]. Signals are active high except the resets.
All ports are synchronous to ``clk`` except the APB ports, which are
synchronous to ``apb_clk``, and the two reset pins, which are asynchronous. A
cycle is a ``clk`` cycle unless stated otherwise.

The clocks are listed in the following table. The two clocks are asynchronous.

===========  ========  =========  =========================
Clock        ``func``  ``shift``  Use
===========  ========  =========  =========================
``clk``      1.0 ns    10 ns      core, both partitions
``apb_clk``  10 ns     10 ns      APB slave, top only
===========  ========  =========  =========================

``apb_clk`` may stop while no access is in progress and ``apb_rst_n`` is high.
A core reset during such a stop leaves ``STATUS[0]`` at 1 until the APB domain
has acknowledged it (section 9.2).

The modes are set by two pins, as the following table shows. In ``shift`` the
scan chains shift at 100 MHz. The scan chains are inserted after synthesis, so
the RTL ties all ``scan_out`` bits to 0.

=========  ===========  =============
Mode       ``scan_en``  ``test_mode``
=========  ===========  =============
``func``   0            0
``shift``  1            1
=========  ===========  =============


2. Ports
========

2.1 Top (``emux``)
------------------

The top has the following ports. Only scalars and packed vectors appear at the
top.

====================================  ====  =====  ========  ==========================================
Port                                  Dir   Width  Clock     Description
====================================  ====  =====  ========  ==========================================
``clk``                               in    1                core clock
``rst_n``                             in    1      async     core reset, active low
``apb_clk``                           in    1                APB clock
``apb_rst_n``                         in    1      async     APB reset, active low
``fab_valid``                         in    1      clk       a cell is on ``fab_data``, no backpressure
``fab_data``                          in    512    clk       cell (section 3)
``frame_pulse``                       in    1      clk       one pulse of one cycle per ODU4 frame
``odu0_data`` to ``odu3_data``        out   128    clk       lane word (section 5.4)
``odu0_valid`` to ``odu3_valid``      out   1      clk       lane word valid
``odu0_fs`` to ``odu3_fs``            out   1      clk       with word 0 of every frame
``odu0_mfs`` to ``odu3_mfs``          out   1      clk       with word 0 of a frame whose OMFI is 0
``apb_paddr``                         in    12     apb_clk   byte address
``apb_psel``                          in    1      apb_clk   APB3 select
``apb_penable``                       in    1      apb_clk   APB3 enable
``apb_pwrite``                        in    1      apb_clk   APB3 write
``apb_pwdata``                        in    32     apb_clk   write data
``apb_prdata``                        out   32     apb_clk   read data
``apb_pready``                        out   1      apb_clk   access complete
``apb_pslverr``                       out   1      apb_clk   access failed
``scan_en``                           in    1                scan enable
``test_mode``                         in    1                test mode
``scan_in``                           in    23               scan chain inputs
``scan_out``                          out   23               scan chain outputs
====================================  ====  =====  ========  ==========================================

The scan chains keep to one partition and one clock domain. Their numbering at
the top is given in the following table.

==========  ==========================================  ===========
Chains      Level                                       Clock
==========  ==========================================  ===========
0 to 3      ``u_ingest``                                ``clk``
4 to 19     ``u_slice0`` to ``u_slice3``, 4+4n to 7+4n  ``clk``
            for slice n
20 and 21   top                                         ``clk``
22          top                                         ``apb_clk``
==========  ==========================================  ===========

2.2 Ingest (``emux_ingest``)
----------------------------

The ingest partition has the following ports, all on ``clk``. ``fab_valid``
and ``fab_data`` come straight from the top pins, and the ingest's own input
register captures them. ``rst_n`` is the registered core reset from the top
(active low, synchronous).

==============================  ======  =====  ===========================================
Port                            Dir     Width  Description
==============================  ======  =====  ===========================================
``clk``, ``rst_n``              in      1      core clock, core reset
``scan_en``, ``test_mode``      in      1      test control
``scan_in``, ``scan_out``       in/out  4      scan chains
``fab_valid``                   in      1      cell valid
``fab_data``                    in      512    cell
``feed``\ n\ ``_valid``         out     1      feed link n valid (n = 0 to 3)
``feed``\ n\ ``_ready``         in      1      feed link n ready
``feed``\ n\ ``_last``          out     1      second beat of a cell
``feed``\ n\ ``_data``          out     256    beat data
``cfg_req``, ``cfg_we``         in      1      configuration request, write
``cfg_addr``                    in      7      register word address
``cfg_wdata``                   in      32     write data
``cfg_ack``                     out     1      configuration acknowledge
``cfg_rdata``                   out     32     read data with ``cfg_ack``, 0 otherwise
==============================  ======  =====  ===========================================

2.3 Slice (``emux_slice``)
--------------------------

The slice has one parameter, ``STAGE_GROUPS`` (default 2, legal 2 to 4). The
top instantiates the slices without overriding it. The slice has the following
ports, all on ``clk``.

==============================  ======  =====  ===========================================
Port                            Dir     Width  Description
==============================  ======  =====  ===========================================
``clk``, ``rst_n``              in      1      core clock, core reset (registered)
``scan_en``, ``test_mode``      in      1      test control
``scan_in``, ``scan_out``       in/out  4      scan chains
``feed_valid``, ``feed_last``   in      1      feed link valid, second beat
``feed_data``                   in      256    beat data
``feed_ready``                  out     1      feed link ready
``tim_word``                    in      1      a lane word is due
``tim_fs``                      in      1      with ``tim_word`` of word 0 of a frame
``tim_mfs``                     in      1      with ``tim_word`` of word 0 of a frame whose OMFI is 0
``tim_row``                     in      2      row of the word, 0 to 3
``tim_col``                     in      8      word in the row, 0 to 238
``tim_mfas``                    in      8      MFAS of the frame
``tim_omfi``                    in      7      OMFI of the frame, 0 to 79
``cfg_req``, ``cfg_we``         in      1      configuration request, write
``cfg_addr``                    in      7      register word address
``cfg_wdata``                   in      32     write data
``cfg_ack``                     out     1      configuration acknowledge
``cfg_rdata``                   out     32     read data, with ``cfg_ack``
``out_data``                    out     128    lane word
``out_valid``                   out     1      lane word valid
``out_fs``, ``out_mfs``         out     1      frame start, multiframe start
==============================  ======  =====  ===========================================

The ``tim_*`` fields are meaningful only in a cycle with ``tim_word`` = 1. The
``out_*`` signals of a word follow the ``tim_*`` signals of that word at the
slice pins by exactly 3 cycles.


3. Cell format
==============

A cell is 64 bytes, byte i on ``fab_data[8i+7:8i]``. Bytes 0 to 7 form the
header H = ``fab_data[63:0]`` and bytes 8 to 63 are the 56 payload bytes. The
header fields are given in the following table.

=================  =========  ===============================================
Field              Bits of H  Description
=================  =========  ===============================================
flow               [8:0]      flow number, 0 to 511
seq                [15:9]     sequence number, modulo 128
rate word          [39:16]    tributary Cm x 1024 (unsigned, 14.10 fixed point)
header CRC-8       [47:40]    byte 5
payload CRC-16     [63:48]    byte 6 is the low byte, byte 7 the high byte
=================  =========  ===============================================

Both CRCs run over whole bytes in byte order, each byte most significant bit
first, without reflection and without a final XOR. Their parameters are given
in the following table.

==============  ==========================  =======  ===========  ==============
CRC             Polynomial                  Initial  Covers       Compared with
==============  ==========================  =======  ===========  ==============
header CRC-8    x^8+x^2+x+1 (0x07)          0x00     bytes 0..4   byte 5
payload CRC-16  x^16+x^12+x^5+1 (0x1021)    0xFFFF   bytes 8..63  H[63:48]
==============  ==========================  =======  ===========  ==============

The check vectors in the following table were computed with a bit-serial
implementation and confirmed with a table-driven one. The example cell has
flow 0x123, seq 0x55, rate word 0xE4EA66 (an ODU2 at nominal rate) and payload
byte i equal to i.

==========================================  ===================================
Input                                       Result
==========================================  ===================================
CRC-8 over ASCII "123456789"                0xF4
CRC-16 over ASCII "123456789"               0x29B1
CRC-16 over 56 bytes of 0x00                0x99AF
example cell, bytes 0 to 7                  23 AB 66 EA E4 7C 9B CD
example cell, header CRC-8                  0x7C
example cell, payload CRC-16                0xCD9B
==========================================  ===================================


4. Ingest
=========

4.1 Flow table
--------------

The flow table holds 512 entries in four macros. Flow bits [8:7] select the
macro (``u_table0`` to ``u_table3``) and bits [6:0] the entry. The valid and
primed bit of each flow are kept in flip-flops that reset to 0, because the
macros hold random contents after power-up and keep stale ones through a core
reset. The fields of an entry are given in the following table.

=========  ===================  ======================================
Bits       Field                Written by
=========  ===================  ======================================
[23:0]     last rate word       write-back of a cell (mask [31:0])
[30:24]    expected sequence    write-back of a cell
[31]       0                    write-back of a cell
[33:32]    slice                ``FLOW_WRITE`` (mask [63:32])
[37:34]    tributary            ``FLOW_WRITE``
[63:38]    0                    ``FLOW_WRITE``
=========  ===================  ======================================

A ``FLOW_WRITE`` sets the flow's valid bit as written and clears its primed
bit. The first cell of a valid flow that is not primed is not checked for a
sequence gap, and its write-back sets primed.

4.2 Cell handling
-----------------

Each cell that the ingest captures while out of reset is handled in order of
arrival by the following steps. A cell stops at the first step that drops it.

1. ``CELLS_IN`` is incremented.
2. A bad header CRC drops the cell and increments ``HDR_CRC_ERRS``. The entry
   is not updated.
3. A flow that is not valid drops the cell and increments ``NO_FLOW_DROPS``.
4. If the flow is primed and seq differs from the expected sequence,
   ``SEQ_GAPS`` is incremented and the cell is kept. The write-back stores
   seq + 1 as the expected sequence and the cell's rate word.
5. A bad payload CRC forwards the cell as a fill cell (fill flag 1) and
   increments ``PAYLOAD_CRC_ERRS``.
6. The cell is pushed to the queue of the entry's slice. A full queue drops
   the cell and increments ``QUEUE_DROPS`` of that slice. The write-back is
   still done.

A cell is handled with the entry as left by all earlier cells of its flow,
even when the earlier cell is still in the pipeline.

4.3 Feed link
-------------

Each slice has one feed link from the ingest. A beat moves in a cycle in which
both valid and ready are 1. Once valid is asserted it stays asserted and the
data stays stable until the beat is taken. A cell takes two beats, laid out as
in the following table.

======  ====  ==============  ==========================================
Beat    last  Bits            Contents
======  ====  ==============  ==========================================
0       0     [255:0]         cell bytes 8 to 39, byte 8 in [7:0]
1       1     [191:0]         cell bytes 40 to 63, byte 40 in [7:0]
1       1     [195:192]       tributary
1       1     [202:196]       seq
1       1     [226:203]       rate word
1       1     [227]           fill flag
1       1     [255:228]       0
======  ====  ==============  ==========================================

A fill cell carries its payload bytes as received, and the slice replaces them
with 56 zero bytes. The ingest presents at most one beat per cycle on a link.
Beat 0 of the next cell can follow beat 1 of the previous cell in the next
cycle, so a link carries one cell every two cycles.

4.4 Queues and the fabric burst bound
-------------------------------------

Each slice has a queue of ``QUEUE_CELLS`` cells (a parameter of
``emux_ingest``, default 4) besides the cell on its link. The fabric can
deliver a cell in each cycle but a link carries one every two cycles, so the
design relies on the following assumption on the neighbor.

**Burst bound.** In any window of W cycles, at most ceil(W/2) + 4 cells are
sent to one slice. Cells lost in the fabric count as sent, in the cycles in
which they were sent.

Within the bound no cell is dropped at a queue. Beyond it, the excess cells are dropped and each of them is counted in
``QUEUE_DROPS``.

``feed_ready`` is low while the slice is in reset. Outside reset it is low
only while a cell that reveals a gap waits for room to hold the gap, that is
while its tributary's eight gap entries, or for a gap that shares the 8-byte
residue the next of the slice's six lead word registers, are in use (section
5.2). The cell is taken once a place frees. Within the bound this happens
only when gaps of 8 of other tributaries are revealed at link rate just ahead
of a tributary's worst pattern (design specification, section 3.4). The gap
cell then waits for up to 6 cycles, and the queue took the wait without a
drop in every run of the model and the RTL, which is not proved.

Beyond the bound the held link fills the queue, and the cells that the queue
then drops are counted in ``QUEUE_DROPS``.

Normal cells, fill cells, gaps of 1 to 8 cells, recentres and drops otherwise
take no link time beyond their own two beats.

4.5 Ingest cycle counts
-----------------------

Edges are counted at the ingest's pins. A cell is sampled at edge k when
``fab_valid`` is 1 at that edge, and a request at edge s when ``cfg_req`` is 1
at that edge. An output that rises at edge e is 1 in the cycle that follows
edge e. The cycle counts of a cell and of the configuration accesses are
given in the following table.

=====================================================  ==========================
Event                                                  Edge
=====================================================  ==========================
cell checked against its entry (valid, sequence)       k + 3
beat 0 on a free link whose queue is empty             rises at k + 3
beat 1 of that cell                                    rises at k + 4 or later
counters include the cell                              k + 4
``cfg_ack`` of a register other than the table's       rises at s + 1
``FLOW_WRITE`` applied to the entry, ``cfg_ack``       e, rises at e, e >= s + 2
``FLOW_READ_*`` table slot                             f, the first edge from
                                                       s + 2 that samples
                                                       ``fab_valid`` = 0
``FLOW_READ_*`` ``cfg_ack``                            rises at f + 4
=====================================================  ==========================

A cell that finds its link busy or its queue not empty is queued and follows
the cells ahead of it onto the link.

A ``FLOW_WRITE`` applied at edge e is seen by every cell checked after e. A
cell sampled at edge k <= e - 3 is handled with the old entry and a cell
sampled at k >= e - 2 with the new one. A ``FLOW_READ_*`` returns the entry
as a cell sampled at edge f would see it, with every earlier cell of the flow
included.

The four table macros take at most one write per cycle between them. A
``FLOW_WRITE`` goes first, then the write-back of the cell checked at the
previous edge, then a write-back waiting in the holding register. A
write-back displaced by a ``FLOW_WRITE`` waits there, and it drains only in a
cycle with neither of the others. A ``FLOW_WRITE`` that finds the holding
register occupied waits until it drains, which during an unbroken run of kept
cells to other flows (one write-back in every cycle) is when the run breaks,
or until a kept cell of the held flow cancels the held write-back. Cells are
never stalled for configuration.

After a core reset the expected sequence and rate fields of every entry are
undefined, because the macros are not cleared. They become defined with the
first cell of the flow kept after the reset, and nothing depends on them
before that, because a ``FLOW_WRITE`` clears primed.


5. Slice
========

5.1 Tributaries and FIFO regions
--------------------------------

A slice carries up to ten tributaries (0 to 9) in the 80 tributary slots (TS1
to TS80) of its OPU4. ``TS_MAP`` assigns each slot to a tributary. The number
of slots of tributary t is M_t, and its slots in ascending order are s_1 to
s_M. Each enabled tributary must have at least 8 slots.

Each tributary has a FIFO region of word addresses [4 base, 4 base + 4 size)
out of 1024, with base and size from ``TRIB_CFG`` in units of 4 words. A FIFO
word holds 16 consecutive client bytes, byte 0 in [7:0]. Word address a of
tributary t is in bank (a + t) mod 4, at row a / 4. Regions must not overlap.

The 56 bytes of a cell are appended to the tributary's byte stream. After an
odd number of cells the last 8 bytes wait in flip-flops until the next write
completes their word. The fill of a tributary (``TRIB_STAT``, the Cm
correction and the room check) counts the words handed to the banks' write
slots and not yet read. A word waits at most 2 cycles in its slot, and a read
of a word still in its slot waits for the write.

5.2 Cell acceptance and gap fill
--------------------------------

Each tributary keeps an expected sequence and a primed flag, which is cleared
when the tributary becomes active. A cell arriving on the feed link is handled
as in the following table, by the first row that matches. In all rows
except the first, the tributary is primed, its expected sequence becomes
seq + 1 and its rate register takes the cell's rate word, also for a cell
dropped for lack of room.

======================================  =================================================  ==================
Condition                               Action                                             Counter
======================================  =================================================  ==================
tributary not active or above 9         cell dropped                                       ``DROP_INACTIVE``
region lacks room for what is written   cell and its gap fill dropped                      ``DROP_FULL``
not primed                              cell written, tributary primed                     ``CELLS``
gap = (seq - expected) mod 128 = 0      cell written                                       ``CELLS``
gap 1 to 8                              56 x gap zero bytes written, then the cell         ``GAP_CELLS`` += gap, ``CELLS``
gap 9 or more                           write pointer set so that the fill is 2 size       ``RECENTRES``, ``CELLS``
                                        words (half the region, stale contents), then the
                                        cell written
======================================  =================================================  ==================

A fill cell is written as 56 zero bytes in all rows that write the cell.

After a gap of 9 or more the 8-byte residue of the earlier cells is kept and
written ahead of the cell. The room check of such a cell is made after the
recentre, so a recentre is counted in ``RECENTRES`` even when the cell is then
dropped for lack of room, which can happen only with a size of 1. A gap that
is dropped with its cell is not counted in ``GAP_CELLS``.

The zero bytes of a gap are placed in the stream ahead of the cell, but the
words are not written first. The tributary's write position moves past the
gap at once and the cell's own words go to their final addresses in the next
cycle. Zero bytes that share a word with the residue or with the cell's first
bytes are written with those words, and whole zero words are written later by
the slice's zero engine in bank cycles that no read and no cell write needs.
``fill_words`` in ``TRIB_STAT`` counts readable words only: while a tributary
has zero words to write it stays at the words ahead of the first of them, and
then moves to the full count. The room check for ``DROP_FULL`` counts every
reserved word, written or not. It counts the whole words that the gap and the
cell complete, and 8 bytes left in the residue need no room.

Each tributary has eight gap entries, and a gap holds its entry until its
last zero words are issued to the banks. The design specification (section
3.4) derives the eight entries from the worst pattern found within the burst
bound. A recentre drops the zero words and lead words of the
tributary that are still to be written. Words below the new write pointer then
keep stale contents like the rest of the half region, words above it are
written by later cells, and ``fill_words`` counts the whole half region from
then on.

5.3 Timing bus
--------------

The top drives the same ``tim_*`` signals to all four slices in the same cycle.
``tim_word`` is asserted once for every lane word, 956 times per frame. The
slice answers each ``tim_word`` with one ``out_valid`` word 3 cycles later,
carrying ``out_fs`` and ``out_mfs`` copied from ``tim_fs`` and ``tim_mfs``.
``out_data`` is undefined while ``out_valid`` is 0.

5.4 Lane word and frame layout
------------------------------

An ODU4 frame is 4 rows of 239 words, 956 words in all, sent in row order.
Word (r, c) has r = 0 to 3 and c = 0 to 238. Word c = 0 carries columns 1 to 16
of the row (the overhead) and words 1 to 238 carry columns 17 to 3824 (the OPU4
payload). The contents of a word are given in the following table.

============  ==========  ==============================================================
Word          Bytes       Contents
============  ==========  ==============================================================
c = 0         0 to 13     0x00, except byte 6 of row 0, which is MFAS
c = 0, r < 3  14          JC(4 + r) of TS (OMFI + 1)
c = 0, r < 3  15          JC(1 + r) of TS (OMFI + 1)
c = 0, r = 3  14          PSI[MFAS]
c = 0, r = 3  15          OMFI, 0 to 79
1 to 237      0 to 15     tributary slot bytes
238           0 to 7      tributary slot bytes
238           8 to 15     fixed stuff, 0x00
============  ==========  ==============================================================

The tributary slot bytes of one frame form a stream of 15,200 bytes. Byte j of
word (r, c) with c of 1 or more is stream byte k = 3800 r + 16 (c - 1) + j. It
belongs to TS (k mod 80) + 1 and to group k div 80 of the frame. A frame
therefore holds 190 groups of 80 bytes, and rows 1 and 3 start at TS41. Over a
multiframe of 80 frames (OMFI 0 to 79) the groups are numbered g = 190 OMFI +
(group in the frame), 0 to 15,199.

MFAS counts frames modulo 256 and OMFI counts them modulo 80. Both start at 0
with the first frame after reset and with a resynchronized frame (section 6).

5.5 Justification
-----------------

The slice decides data or stuff for each group g and each active tributary
t. An accumulator acc_t is 0 at g = 0. If acc_t + Cm_t >= 15,200 the group is
data and acc_t becomes acc_t + Cm_t - 15,200, otherwise it is stuff and acc_t
becomes acc_t + Cm_t. This is the rule (j x Cm) mod 15,200 < Cm of the generic
mapping procedure with j = g + 1. In a data group the next M_t bytes of the
tributary's client stream go to its slots s_1 to s_M in order. In a stuff
group those slots carry 0x00. A slot that belongs to no active tributary
carries 0x00. When the FIFO cannot supply a data word that is due, the word is
sent as M_t zero bytes, still counts as data, and ``UNDERRUNS`` is incremented.

A data word is due when its group is decided, one cycle before the group's
first 16 slot bytes can be written into staging. At that point the words in
the tributary's fill, in its prefetch buffer and on their way from a bank,
less the bytes already taken from the first of them and those taken by the
window being written in the same cycle, must hold at least M_t bytes.
Otherwise the word is an underrun. Bytes that are in the FIFO but not yet
prefetched do not give an underrun, because the slice waits for them, unless
the prefetch buffer holds or awaits at most one word with fewer than the bytes
needed. That word is an underrun, and so is every later data word of the
tributary until its prefetch buffer has claimed four words.

M_t and the highest slot of each tributary are taken from the last group that
the slice completed, which is why section 5.7 forbids slot changes of a
tributary that stays enabled.

Cm of a tributary changes only at the writer's multiframe boundary, where
cm_cur takes cm_next and cm_next is computed for the following multiframe as
follows.

* nominal = (rate + 512) >> 10, where rate is the tributary's rate register.
  Activation sets the rate register to ``TRIB_CM`` << 10, and each cell of
  the tributary that is not dropped as inactive sets it to the cell's rate
  word (section 5.2).
* d = fill - 2 size, signed, with fill in words and size in units of 4 words,
  so 2 size is half the region in words.
* adj = clamp(d >> 2, -64, +63), or 0 if no cell has been written since
  activation. The shift is arithmetic.
* cm_next = clamp(nominal + adj, 0, 15,200).

A tributary activated at a boundary has cm_cur = 0 for its first multiframe.
The new cm_next values are formed one tributary per cycle. If the boundary is
the cycle in which the writer starts the multiframe (cycle 0), cm_next of
tributary t is formed from its rate register, fill and size as they stand in
cycle t + 1 and is written at the end of cycle t + 2.

The six JC bytes in the overhead of TS n (frames with OMFI = n - 1) belong to
the active tributary whose highest slot is n. If no tributary has n as its
highest slot, all six are 0x00. The JC bytes carry cm_next as given in the
following table. JC4 to JC6 hold the ΣCnD field and its CRC-5, which is all
zero because no ΣCnD is sent.

========  =================================================================
Byte      Contents
========  =================================================================
JC1       cm_next[13:6]
JC2       {cm_next[5:0], II = 0, DI = 0}
JC3       CRC-8 over JC1 then JC2, x^8+x^3+x^2+1 (0x0D), initial 0, MSB first
JC4..JC6  0x00
========  =================================================================

For example, cm_next = 14,651 gives JC1 to JC3 = E4 EC F2, and 15,200 gives
ED 80 97.

The payload structure identifier is sent one byte per frame as PSI[MFAS], with
the values in the following table.

============  ==============================================================
PSI byte      Value
============  ==============================================================
0             0x21 (payload type of an ODU multiplex with 1.25G slots)
1             0x00
2 + i         MSI of TS i + 1 (i = 0 to 79): {1, port[6:0]} if the slot
              belongs to an active tributary, else 0x00
82 to 255     0x00
============  ==============================================================

5.6 Staging, alignment and slips
--------------------------------

The slice's writer decides the groups and writes their slot bytes into a
staging buffer of ``STAGE_GROUPS`` groups of 80 bytes whenever the buffer has
room, independent of ``tim_word``. The lane words are read from staging. The
writer's multiframe boundary is the point where it starts group 0, at most
``STAGE_GROUPS`` groups before that group reaches the lanes.

At each ``tim_mfs`` the slice must send group 0 of a multiframe. If it is not
ready to (after a resynchronization or at the first frame), it discards its
staged bytes and restarts at group 0, and ``SLIPS`` is incremented unless this
is the first frame after reset or nothing had been staged yet. Before the
first frame after reset, and after an apply while no frame has started, the
slice restarts at group 0 with the newest configuration. If a payload word is
due and its bytes are not staged, zeros are sent in their place and
``SLIPS`` is incremented, except for the words after a restart that come
before the first staged bytes, because the restart itself was counted. The
read position moves on in either case, so the following words keep their
place in the frame.

5.7 Configuration and apply
---------------------------

``TS_MAP``, ``TRIB_CFG`` and ``TRIB_CM`` are shadow registers. Writing 1 to
``APPLY`` bit 0 sets pending. At the writer's next multiframe boundary (or at
once while no frame has started since reset) the shadow registers are copied
to the active set and pending clears. Tributaries enabled then become active.
Tributaries disabled then stop, their slots carry 0x00 from that multiframe on
and their FIFO is emptied.

The JC owner and the MSI of an overhead word follow the active set when the
word is sent. No overhead word falls in the last groups of a multiframe, so
every overhead byte of a multiframe at the lanes follows the set that the
multiframe was written with. The slots, base and size of a tributary that
stays enabled across an apply must not change. A tributary is moved to other
slots or another region by disabling it in one apply and enabling it with the
new settings in a later one.

A new tributary is configured in the following order: ``TS_MAP``, ``TRIB_CFG``
and ``TRIB_CM`` of its slice, then ``APPLY``, then polling ``APPLY`` until
pending reads 0, and only then ``FLOW_WRITE`` for each of its flows.

5.8 Maintenance signal
----------------------

Each lane can carry ODU4-AIS (ITU-T G.709, ODUk maintenance signals) on
command, set by ``FORCE_AIS`` in the slice's ``MAINT`` register (section 8.4).
While ``AIS_ACTIVE`` is 1, every byte of the lane is 0xFF, except bytes 0 to
13 of word (0, 0) of each frame, which keep their normal values (MFAS in byte
6, 0x00 elsewhere) for the framer's alignment and OTU overhead. The lane's
valid and frame marks, its cadence and the pulse to word latency are the same
as without AIS.

``FORCE_AIS`` is sampled at each frame start, and ``AIS_ACTIVE`` takes its
value there, so every frame leaves the lane whole AIS or whole normal.
Underneath, the slice runs as normal: cells are accepted and counted, and the
FIFO, Cm, justification and staging go on, so the first normal frame after
AIS carries its JC bytes and MSI as without AIS, with no slip, recentre or
underrun caused by AIS.

The cycle counts at the slice pins are given in the following table, for a
``MAINT`` write with ``cfg_req`` in cycle c and a frame whose word 0 has
``tim_fs`` in cycle t.

=================================================  ==================================
Event                                              Cycle
=================================================  ==================================
``FORCE_AIS`` holds the written value              c + 2 (with ``cfg_ack``)
the frame follows the write                        c <= t - 1
the frame follows the earlier value (meets)        c >= t, a write with c = t included
``AIS_ACTIVE`` takes the frame's value             t + 2
the frame's word 0 at ``out_*`` (``out_fs``)       t + 3
=================================================  ==================================

A write with ``cfg_req`` in the cycle of the frame start is therefore taken at
the next frame start. ``MAINT`` read with ``cfg_req`` in cycle r returns
``FORCE_AIS`` and ``AIS_ACTIVE`` as they are in cycle r + 1. At the top's
pins a frame's word 0 leaves with ``odu``\ n\ ``_fs`` 2 cycles after it
leaves the slice. A frame whose ``odu``\ n\ ``_fs`` is at the pins before
the setup phase of the APB write to ``MAINT`` follows the earlier value, a
frame whose ``odu``\ n\ ``_fs`` comes after that write's ``apb_pready``
follows the written value, and the order is free in between.

The following cases need care.

- ``FORCE_AIS`` set and cleared again between two frame starts gives no AIS
  frame, and ``AIS_ACTIVE`` stays 0.
- No frame runs before the first frame pulse after a core reset, so a
  ``FORCE_AIS`` of 1 written then shows as ``AIS_ACTIVE`` only from the first
  frame.
- A resynchronization starts a frame, so ``AIS_ACTIVE`` takes ``FORCE_AIS``
  there, and the cut frame keeps its state to its end.
- A core reset clears both bits, and the lane carries nothing until the first
  frame after it. An APB reset alone leaves them as they are.


6. Frame timing
===============

6.1 Flywheel
------------

``frame_pulse`` is captured by a register at the top input. After a core reset
no frame runs and all lanes have valid = 0 until the first pulse, which starts
frame 0 (MFAS = 0, OMFI = 0) and sets the started bit of ``TIMING_STATUS``.
The flywheel then expects the next frame at E = anchor + ``FRAME_PERIOD`` / 256 cycles, where the anchor is the start of
the current frame or the pulse that re-anchored it. E keeps its fraction, so a
freewheeling flywheel accumulates it. A frame whose start is not marked by a
pulse starts at E rounded up to a whole cycle.

Within a frame the 956 words are spread over ``CADENCE`` cycles. Cycle i of the
frame (i = 0 at its start) carries a word when (956 i) mod ``CADENCE`` < 956.
No word is sent from cycle ``CADENCE`` of a frame until the next frame starts.
With the reset values (``CADENCE`` = 1159) at most 9 words fall in any 10
cycles. ``CADENCE`` must be 956 or more. Software must keep ``CADENCE`` +
``WINDOW`` at or below ``FRAME_PERIOD`` / 256, so that a frame is complete
before the earliest pulse that can start the next one. Otherwise an accepted
early pulse can cut a frame. This holds for the period in effect until the
next anchor as well, so ``WINDOW`` is widened only after the anchor that takes
a new ``FRAME_PERIOD``.

6.2 Frame pulse cases
---------------------

``frame_pulse`` is sampled by level, so each cycle in which it is high counts
as one pulse, and a pulse two cycles long is a double pulse. A pulse at cycle t
is accepted if E - ``WINDOW`` <= t <= E + ``WINDOW`` and no pulse has yet been
accepted for the frame expected at E. With ``WINDOW`` = 0 the pulse at E
rounded up is accepted. The cases are given in the following table.

=====================================  ================================================  ====================
Case                                   Outcome                                           Counter
=====================================  ================================================  ====================
first pulse after reset                frame 0 starts at the pulse, anchor = pulse       none
accepted, before E rounded up          frame starts at the pulse, anchor = pulse         none
accepted, at or after E rounded up     frame already started at E, anchor = pulse,       none
                                       the frame goes on unchanged
no pulse by E + ``WINDOW``             frame started at E, anchor stays E                ``PULSES_MISSING``
pulse outside the window               ignored                                           ``PULSES_STRAY``
second pulse in one window (double)    ignored                                           ``PULSES_STRAY``
third stray pulse with no accepted     resynchronization: the running frame is cut and   ``PULSES_STRAY``,
pulse since the first                  a new frame starts at the pulse with MFAS = 0,    ``RESYNCS``
                                       OMFI = 0, anchor = pulse
=====================================  ================================================  ====================

An accepted pulse or a resynchronization ends a run of stray pulses, but a
missing pulse does not. Every accepted pulse
re-anchors the flywheel, so the lanes follow the framer's pulse without drift,
and a frame is cut only by a resynchronization. A pulse that arrives while the
core is in reset is ignored.

6.3 Latency
-----------

When ``frame_pulse`` is sampled high at clock edge 1 and starts a frame, word 0
of that frame appears with ``odu``\ n\ ``_fs`` at the lane pins after edge 8, on
all four lanes in the same cycle. The eight registers on the way are listed in
the design specification. A frame started by the flywheel has no pulse to
measure from. A frame re-anchored by a pulse that came l cycles after E
rounded up shows its word 0 at the pins 8 - l cycles after that pulse, which is
before it when l exceeds 8.

6.4 Throughput
--------------

At the default ``FRAME_PERIOD`` a lane carries 956 words per 1167.69
cycles, valid in 81.87% of cycles. The testbench reports two figures, given in
the following table with their limits.

================================  ============================================  =======
Figure                            Definition                                    Limit
================================  ============================================  =======
``FIGURE lane_valid_pct``         least valid share of the four lanes over      >= 81.85
                                  whole frames, in percent
``FIGURE cells_accepted_pct``     cells accepted over cells offered, in         >= 100.0
                                  percent
================================  ============================================  =======


7. Configuration access
=======================

7.1 APB
-------

The APB slave follows APB3 and handles one access at a time. ``apb_pready``
stays low until the access completes. ``ID`` and ``STATUS`` complete in the
APB domain. Accesses to all other mapped addresses are transferred to the core
domain by a four-phase request and acknowledge and answered there. An address
with ``apb_paddr[1:0]`` other than 0 is unmapped.

The outcome of an access is given in the following table.

==========================================  ==========================================
Access                                      Outcome
==========================================  ==========================================
mapped address, core out of reset           completes, ``apb_pslverr`` = 0
write to a read-only register               ignored, ``apb_pslverr`` = 0
read of ``FLOW_WRITE``                      reads 0, ``apb_pslverr`` = 0
unmapped address                            ``apb_pslverr`` = 1, write ignored, reads 0
core register while ``STATUS[0]`` = 1       ``apb_pslverr`` = 1, write ignored, reads 0
``ID`` or ``STATUS``                        completes, ``apb_pslverr`` = 0
==========================================  ==========================================

7.2 Address map
---------------

The APB byte address space is divided as in the following table. Addresses not
listed in section 8 are unmapped, including unused words inside a partition's
range. The top answers them with ``apb_pslverr`` and never passes them to a
partition.

===============================  ==================================================
Byte address                     Target
===============================  ==================================================
0x000 to 0x004                   top, APB domain
0x010 to 0x028                   top, core domain (frame timing)
0x100 + 4 w                      ingest, ``cfg_addr`` = w
0x400 + 0x200 n + 4 w            slice n (n = 0 to 3), ``cfg_addr`` = w
0xC00 to 0xFFF                   unmapped
===============================  ==================================================

7.3 Configuration bus
---------------------

The top drives each partition's configuration bus on ``clk``. A request is a
one-cycle pulse on ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
valid in the same cycle. The partition answers with a one-cycle pulse on
``cfg_ack``, and for a read ``cfg_rdata`` is valid in that cycle. At most one
request is outstanding on the bus. Each request is acknowledged within a
bounded number of cycles, writes to read-only registers included, except that
an ingest table access waits for the table's ports as section 10 describes.

A slice acknowledges every request 2 cycles after it (``cfg_ack`` is 1 in
cycle c + 2 for ``cfg_req`` in cycle c). The ingest's acknowledge timing is
given in section 4.5.


8. Registers
============

All registers are 32 bits wide and reserved bits read 0. Counters are 32 bits,
wrap around and are reset to 0 by the core reset only. Reading a counter does
not clear it.

8.1 Top, APB domain
-------------------

The APB-domain registers are listed in the following table.

=======  ==========  ======  ==========  ===========================================
Address  Name        Access  Reset       Fields
=======  ==========  ======  ==========  ===========================================
0x000    ``ID``      RO      0x454D5558  ASCII "EMUX"
0x004    ``STATUS``  RO                  [0] core domain in reset, synchronized to
                                         ``apb_clk``
=======  ==========  ======  ==========  ===========================================

8.2 Top, frame timing
---------------------

The frame timing registers are in the core domain and are listed in the
following table.

=======  ===================  ======  ======  ==============================================
Address  Name                 Access  Reset   Fields
=======  ===================  ======  ======  ==============================================
0x010    ``FRAME_PERIOD``     RW      298929  [19:0] flywheel period in 1/256 cycle
0x014    ``CADENCE``          RW      1159    [11:0] cycles over which a frame's words are sent
0x018    ``WINDOW``           RW      8       [4:0] pulse acceptance window, +/- cycles
0x01C    ``TIMING_STATUS``    RO      0       [0] started (first pulse seen)
0x020    ``PULSES_MISSING``   RO      0       counter
0x024    ``PULSES_STRAY``     RO      0       counter
0x028    ``RESYNCS``          RO      0       counter
=======  ===================  ======  ======  ==============================================

A write to ``WINDOW`` takes effect in the next cycle, a write to
``FRAME_PERIOD`` at the next anchor (accepted pulse, resynchronization or
flywheel start) and a write to ``CADENCE`` at the next frame start.

8.3 Ingest
----------

The ingest registers are at byte address 0x100 + 4 w and are listed in the
following table. ``FLOW_READ_CFG``, ``FLOW_READ_STATE`` and ``FLOW_READ_RATE``
read the flow selected by ``FLOW_SELECT``.

====  ======================  ======  =====  =========================================================
Word  Name                    Access  Reset  Fields
====  ======================  ======  =====  =========================================================
0x00  ``FLOW_WRITE``          WO             [8:0] flow, [10:9] slice, [14:11] tributary, [31] valid.
                                             Writes the entry's fixed fields and valid, clears primed.
0x01  ``FLOW_SELECT``         RW      0      [8:0] flow
0x02  ``FLOW_READ_CFG``       RO             [8:0] flow, [10:9] slice, [14:11] tributary,
                                             [30] primed, [31] valid
0x03  ``FLOW_READ_STATE``     RO             [6:0] expected sequence
0x04  ``FLOW_READ_RATE``      RO             [23:0] last rate word
0x08  ``CELLS_IN``            RO      0      counter
0x09  ``HDR_CRC_ERRS``        RO      0      counter
0x0A  ``NO_FLOW_DROPS``       RO      0      counter
0x0B  ``PAYLOAD_CRC_ERRS``    RO      0      counter
0x0C  ``SEQ_GAPS``            RO      0      counter
0x0D  ``QUEUE_DROPS0``        RO      0      counter, slice 0
0x0E  ``QUEUE_DROPS1``        RO      0      counter, slice 1
0x0F  ``QUEUE_DROPS2``        RO      0      counter, slice 2
0x10  ``QUEUE_DROPS3``        RO      0      counter, slice 3
====  ======================  ======  =====  =========================================================

The slice and tributary fields of a flow that was never written since
power-up are undefined (unknown in simulation). The expected sequence and rate
fields are undefined after every core reset until a cell of the flow is kept
(section 4.5). Valid and primed read 0 after reset.

8.4 Slice
---------

The registers of slice n are at byte address 0x400 + 0x200 n + 4 w and are
listed in the following table. k runs from 0 to 9. Reads of the shadow
registers return the shadow values.

=========  ======================  ===========  ==========  ==================================================
Word       Name                    Access       Reset       Fields
=========  ======================  ===========  ==========  ==================================================
0x00+k     ``TS_MAP``\ k           RW, shadow   0xFFFFFFFF  [4i+3:4i] tributary of TS 8k+1+i (i = 0 to 7),
                                                            0 to 9, 0xF unused, 10 to 14 read back as
                                                            written and treated as unused
0x10+k     ``TRIB_CFG``\ k         RW, shadow   0           [7:0] base, [15:8] size (units of 4 words,
                                                            0 means 256), [22:16] port for MSI, [31] enable
0x20+k     ``TRIB_CM``\ k          RW, shadow   0           [13:0] nominal Cm
0x30+k     ``TRIB_STAT``\ k        RO           0           [13:0] cm_cur, [26:16] fill in words,
                                                            [31] active
0x40       ``APPLY``               RW           0           write [0] = 1 requests an apply, read [0] pending
0x41       ``DROP_INACTIVE``       RO           0           counter
0x42       ``DROP_FULL``           RO           0           counter
0x43       ``GAP_CELLS``           RO           0           counter
0x44       ``RECENTRES``           RO           0           counter
0x45       ``UNDERRUNS``           RO           0           counter
0x46       ``SLIPS``               RO           0           counter
0x47       ``CELLS``               RO           0           counter
0x48       ``MAINT``               RW           0           [0] ``FORCE_AIS``, [8] ``AIS_ACTIVE`` (RO),
                                                            section 5.8
=========  ======================  ===========  ==========  ==================================================


9. Resets
=========

9.1 Synchronization and cycle counts
------------------------------------

Each domain's reset pin passes through a two-flop synchronizer and one more
register, so both assertion and release are synchronous to the domain's
clock. Control registers reset synchronously from that register and data path
registers have no reset. The partitions receive the core reset through one
further register. A reset pulse at a pin must last at least 3 cycles of its
domain's clock.

The core reset timing is given in the following table, counted in ``clk``
edges from the first edge that samples ``rst_n`` at its new level (edge 0).
The APB domain behaves the same in ``apb_clk`` edges, without the partition
stage.

=======================================================  ==================================
Event                                                    Edge
=======================================================  ==================================
internal core reset changes (top control registers)      after edge 2
partition ``rst_n`` changes                              after edge 3
release: first cell looked up (``fab_valid`` sampled)    edge 4
release: first ``frame_pulse`` that counts (sampled at   edge 2
the pin)
release: core side of ``STATUS[0]`` falls                after edge 130, or one edge after the
                                                         acknowledge of section 9.2 arrives
release: ``STATUS[0]`` reads 0                           up to 7 ``apb_clk`` and 4 ``clk``
                                                         cycles later, once the handshake
                                                         of section 9.2 has ended
=======================================================  ==================================

A cell sampled at edge 3 or earlier after the release is ignored and not
counted. The testbench treats cells in the first 4 cycles after ``rst_n``
rises as ignored and counts all cells from the 8th cycle on.

A core reset in progress is held while the APB reset is asserted and for 48
``clk`` cycles after it is released, as seen through a synchronizer in the
``clk`` domain, so that the APB domain's transfer registers hold their reset
values and the core has seen their request low before it leaves reset. An APB
reset never starts a core reset or extends one that has ended. When the APB
reset is released later than the core reset would end, the release follows
the following table instead, counted in ``clk`` edges from the first edge that
samples ``apb_rst_n`` high (edge 0, one edge later if that sample is
metastable). The testbench then counts cells from the 56th cycle after
``apb_rst_n`` rises on.

=======================================================  ==================================
Event, release held by the APB reset                     Edge
=======================================================  ==================================
internal core reset falls                                after edge 50
partition ``rst_n`` rises                                after edge 51
first cell looked up (``fab_valid`` sampled)             edge 52
first ``frame_pulse`` that counts (sampled at the pin)   edge 50
core side of ``STATUS[0]`` falls                         after edge 178, or one edge after the
                                                         acknowledge of section 9.2 arrives
=======================================================  ==================================

The hold needs ``apb_clk`` running at 40 MHz or more during the APB reset, so
that the APB domain's reset acts within the 48 cycles.

9.2 Core reset alone
--------------------

A core reset returns the configuration, the counters, the flow valid and
primed bits and all core state to their reset values, stops the frame timing
(no frame runs and all lanes have valid = 0 until the first pulse after the
reset) and empties all FIFOs and queues. Fabric cells are ignored and the feed
links hold ``feed_ready`` low for the duration. The table macros keep their
contents, which are unreachable until a ``FLOW_WRITE`` makes the flow valid.
The APB domain keeps running. ``STATUS[0]`` rises at most 3 ``apb_clk`` cycles
after the internal core reset is asserted. The core side of the status stays
at 1 until the APB domain has acknowledged it through a synchronizer, which it
does in the cycle in which it ends a transfer that the reset cut, and falls
once the acknowledge has arrived and 128 cycles have passed since the
internal reset ended. The handshake ends when the acknowledge has fallen again, and a core reset that
comes before then joins the handshake under way. Every core reset is
therefore seen at any ``apb_clk``, even one shorter than an ``apb_clk``
cycle. Until the handshake ends ``STATUS[0]`` reads 1 and the core takes no
configuration request, so a request raised before the APB domain saw the
reset never runs after it. While ``STATUS[0]`` is 1, accesses to core
registers complete with ``apb_pslverr`` = 1.

9.3 APB reset alone
-------------------

An APB reset returns the APB-domain registers to their reset values. The core
keeps its configuration, counters and traffic. While the APB domain is in
reset ``apb_pready`` is low, so an access that starts in the first cycle after
``apb_rst_n`` rises waits and completes normally once the domain leaves reset.
A transfer that the core had already received when the APB reset came
completes in the core. The first transfer after the APB reset waits until the
core has dropped its acknowledge of the old one.


9.4 Power-up
------------

At power-up the registers of both domains hold arbitrary values. Both reset
pins must be asserted, each for at least its minimum pulse, and the pulses
must overlap, with ``apb_rst_n`` low at least 2 ``clk`` cycles before
``rst_n`` rises. One source driving both pins meets this, and neither pin
needs to be released first. The hold of section 9.1 keeps the core in reset
until the APB domain's reset has acted. A core reset without any APB reset
leaves the APB domain and its transfer registers arbitrary, and the core can
then take a request from them. After power-up either reset can be applied
alone, as sections 9.2 and 9.3 describe.


10. Requests that meet
======================

Where requests meet on one address or resource, the outcome is as in the
following table. "Order free" means that either order may be observed and
verification must accept both.

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
back-to-back cells of one flow                      Each cell is checked and written back with the entry as left by
                                                    the previous cell of the flow (bypass). The result equals handling
                                                    the cells one at a time.
``FLOW_WRITE`` and a write-back on one entry        The write masks are disjoint, so neither undoes the other. A cell
                                                    looked up before the write uses the old slice, tributary and
                                                    valid bit. The first cell looked up after it is treated as the
                                                    first of an unprimed flow.
``FLOW_WRITE`` and a write-back in one cycle        The configuration write takes the write port and the write-back
                                                    waits in a holding register, which the bypass covers. The holding
                                                    register drains in the first cycle without a configuration write
                                                    or another write-back (section 4.5).
newer write-back of the flow in the holding         The held write-back is cancelled and the newer value is written.
register
``FLOW_WRITE`` while the holding register is        The configuration write waits until the register drains, which
occupied                                            during an unbroken run of kept cells to other flows is when the
                                                    run breaks, or until a kept cell of the held flow cancels the
                                                    held write-back. Cells are never stalled. The APB access
                                                    completes after the write.
``FLOW_READ_*`` against cells                       The table is read in the first cycle in which ``fab_valid`` is 0,
                                                    so the access waits while cells arrive in each cycle. The value
                                                    returned is the entry as a cell sampled at that edge would see
                                                    it, every earlier cell of the flow included (section 4.5).
cells against a ``FLOW_WRITE``                      The write is applied at the edge at which ``cfg_ack`` rises, and
                                                    the cells that see it are given in section 4.5. A cell sampled
                                                    after the APB access completed always sees the new entry.
cell writes and prefetch reads on one bank          Reads take the bank first, but a write that has waited one cycle
                                                    takes it in the next, so ``feed_ready`` stays high. A read of a
                                                    row with a write pending waits for the write, so a word is read
                                                    only after it was written.
gap zero words against reads and cell writes        Zero words take a bank only in a cycle in which no read and no
                                                    cell write wants it. A read never passes a zero word that is
                                                    not yet written, because ``fill_words`` counts readable words
                                                    only.
second APB access during a transfer                 Not possible, ``apb_pready`` stays low until the transfer ends.
APB access to a core register in core reset         ``apb_pslverr`` = 1, write ignored, reads 0.
core reset asserted during a transfer               An access whose acknowledge reached the APB domain before
                                                    ``STATUS[0]`` rose completes with ``apb_pslverr`` = 0, and the
                                                    reset clears its write. Every other access completes with
                                                    ``apb_pslverr`` = 1 and reads 0, and the reset clears its write
                                                    if it reached the core. A write cut by the reset never takes
                                                    effect after the reset ends.
APB reset during a transfer                         As section 9.3.
access in the first cycle after a reset ends        Core reset: ``apb_pslverr`` = 1 while ``STATUS[0]`` = 1, then
                                                    normal. APB reset: waits for ``apb_pready`` and completes normally.
``APPLY`` against the multiframe boundary           The apply takes effect at the first writer boundary after the
                                                    request reaches the slice. Each multiframe at the lanes uses one
                                                    active set. Multiframes whose ``mfs`` is before the ``APPLY``
                                                    access starts use the old set. The multiframe of the first ``mfs``
                                                    after a read of pending = 0 completes, and all later ones, use
                                                    the new set. Between the two the order is free.
shadow write against the apply copy                 A write whose request reaches the slice before the copy is part of
                                                    it, a later one waits for the next apply. Software writes the
                                                    shadow only while pending is 0.
``APPLY`` while pending                             No further effect, one copy is made.
frame pulse against the flywheel                    As section 6.2.
counter read against an increment in one cycle      Order free.
==================================================  ==================================================================
