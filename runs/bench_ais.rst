.. ----------------------------------------------------------------------------
.. bench_ais.rst : bench cases of the ODU4-AIS change
.. ----------------------------------------------------------------------------

===============================
Bench of the ODU4-AIS change
===============================

1. Cases
========

The change adds ``MAINT`` at slice word 0x48 and ODU4-AIS on each lane
(interface specification, sections 5.8 and 8.4). The bench checks it in two
new runs, ``+test=ais`` and ``+test=ais_reset``, in the plusargs of the ECO's
design descriptions ``designs/emux_slice_ais.json`` and
``designs/emux_ais.json``; the bench change is part of ``eco/ais.patch``. The lane checker compares
every word of an AIS frame with the AIS layout (all 0xFF, bytes 0 to 13 of
word (0, 0) normal with MFAS in byte 6) and takes the frame's payload bytes
into its mirror unseen, so the first normal frame is compared byte by byte,
with its JC bytes and MSI, against a slice that ran on underneath. Valid,
``fs`` and ``mfs``, the cadence and the latency of 8 cycles are checked on
every lane in every frame as before.

Each ``MAINT`` write is queued with the first and last cycle in which its
request can reach the slice, from before the APB setup phase to
``apb_pready``. A frame follows the write when the request lies at least one
cycle before the frame's ``tim_fs``, the earlier value when it lies at or
after it, and a frame between the two is judged by its word (0, 0). The bench
never looks inside the design, because the sign-off's design check forbids
it. The writes that meet a frame start are instead placed from the APB clock:
the request reaches the slice 5 cycles after the core cycle that holds the
third ``apb_clk`` rising edge after the setup phase, and the frame pulse is
moved within the window so that ``tim_fs`` falls 1 cycle after or in the same
cycle as the request. This count was confirmed once by a copy of the bench
outside the repository that printed the slice's ``cfg_req`` and ``tim_fs``.

The cases are listed in the following table.

=================  ===========================================================================
Run                Case and what is checked
=================  ===========================================================================
``ais``            Lane 1 set in frame 2 and cleared in frame 6 in traffic on all four lanes:
                   frames 3 to 6 whole AIS, frame 7 normal with the JC of tributary 0 and the
                   MSI of TS6, the other lanes compared as normal.
``ais``            ``MAINT`` reads 0x001, 0x101, 0x100 and 0 at those times, after writes of
                   ones and of 0xFFFFFEFE (reserved bits read 0, bit 8 not writable).
``ais``            Set and cleared within frame 8 of lane 2: no AIS frame, 0x001 between the
                   writes, 0 after.
``ais``            ``APPLY`` alone leaves ``MAINT`` at 0 and no AIS frame. ``APPLY`` then a
                   ``MAINT`` write back to back on slice 3: pending stays 1, AIS for frames 11
                   and 12 only. A ``MAINT`` write leaves ``APPLY`` at 0.
``ais``            Decode: words 0x49 to 0x7F of slice 0 and words 0x49, 0x4C, 0x50 and 0x7F of
                   slices 1 to 3 answer ``apb_pslverr`` to a write of ones and a read (data 0),
                   0x48 is mapped on every slice, byte 1 of word 0x48 is unmapped.
``ais``            Four writes on lane 0 that meet a frame start: request 1 cycle before
                   ``tim_fs`` (the frame follows) and in the same cycle (the next frame does),
                   each for a set and a clear.
``ais``            All four lanes in AIS for one frame. Then every counter, including
                   ``SLIPS``, ``UNDERRUNS`` and ``RECENTRES``, as the mirror predicts.
``ais_reset``      ``APPLY`` then ``MAINT`` back to back on slice 2 and ``MAINT`` alone on the
                   idle slice 3 before the first frame pulse: 0x001 until then, frame 0 and
                   later whole AIS, lane 2 compared from frame 2 after the clear.
``ais_reset``      APB reset alone while lane 1 is in AIS: AIS goes on, ``MAINT`` reads 0x101
                   in the first cycle after the reset.
``ais_reset``      Core reset while lanes 0 and 3 are in AIS, and a ``MAINT`` write in the first
                   cycle after it: pslverr, every ``MAINT`` reads 0, no AIS after the restart.
``ais_reset``      AIS across a resynchronization: the cut frame and the new frame 0 are AIS,
                   the frame after the clear is normal, one slip per slice, then every counter.
``apb_reset``      The unmapped-write check moved from word 0x48 to word 0x49 of slice 3.
=================  ===========================================================================

2. Runs
=======

The runs of the following table were made on a working copy with the
patch's RTL and interface specification applied and the two runs added to
its slice description, with ``signoff run signoff/emux_slice.toml --only
design,bench -j 4``. Times are the simulator's wall time of each run.

===============  ===========  =========  =====================================
Run              Cycles       Time       Result
===============  ===========  =========  =====================================
``ais``          44,568       1.91 s     BENCH PASS
``ais_reset``    23,027       0.88 s     BENCH PASS
nine older runs  as before    16.17 s    BENCH PASS
all eleven                    18.95 s    design and bench PASS (limit 40 s)
===============  ===========  =========  =====================================

The workload's figures are those of release 1.1 with AIS off
(``bench_lane_valid_pct`` 81.87, ``bench_cells_accepted_pct`` 100).

3. Seen failing
===============

Both new runs fail on the RTL of release 1.1, which has no ``MAINT``
(``APB read of 0x520 got pslverr`` and ``APB write to 0x920 got pslverr``).
Each other check was seen to fail once on a fault planted in a copy of the
patched RTL outside the repository, one fault per copy, run in the
simulator of the project's own checks. The following table gives each run's
first failure.

====  ==========================================  ==============  ===========================================
No.   Fault                                       Run             First failure
====  ==========================================  ==============  ===========================================
F1    bytes 0 to 13 of word (0, 0) masked         ``ais``         lane 1 AIS word 0 in frame MFAS 3
F3    ``AIS_ACTIVE`` follows ``FORCE_AIS`` in     ``ais``         lane 1 byte 0xff in frame MFAS 2 (partial
      every cycle                                                 frame)
F4    ``FORCE_AIS`` one cycle late at the frame   ``ais``         lane 0 AIS word 0 (request 1 cycle before
      start                                                       ``tim_fs``)
F5    ``FORCE_AIS`` written one cycle early       ``ais``         lane 0 AIS word 0 (request in the cycle
                                                                  of ``tim_fs``)
F6    no ``fs`` under AIS                         ``ais``         lane 1 timing differs from lane 0
F7    staging not read under AIS                  ``ais``         lane 1 payload byte in frame MFAS 7
F8    ``AIS_ACTIVE`` read in bit 9                ``ais``         ``MAINT`` reads 0x00000201
F9    reserved bit 1 reads ``FORCE_AIS``          ``ais``         ``MAINT`` reads 0x00000003
F10   ``FORCE_AIS`` kept through the core reset   ``ais_reset``   ``MAINT`` of slice 0 reads 0x00000001
F11   words 0x48 to 0x4F mapped                   ``ais``         write to word 0x49 without pslverr
F12a  a ``MAINT`` write also requests an apply    ``ais``         ``APPLY`` of slice 1 reads 1
F12b  an ``APPLY`` write also writes              ``ais``         ``MAINT`` of slice 0 reads 0x00000001
      ``FORCE_AIS``
F13   a write of 1 always gives one AIS frame     ``ais``         lane 2 word (0, 0) in frame MFAS 9
F14   the APB reset also resets the core          ``ais_reset``   read of ``MAINT`` got pslverr
F16   no AIS in the first frame                   ``ais_reset``   lane 2 AIS word 0 in frame MFAS 0
F17   AIS dropped at a resynchronized frame       ``ais_reset``   lane 0 AIS word 0 in frame MFAS 0
F18   a slip counted at each AIS frame start      ``ais``         ``SLIPS`` of slice 0 is 5
F19   JC bytes masked in the first normal frame   ``ais``         lane 1 word (0, 0) in frame MFAS 7
====  ==========================================  ==============  ===========================================

4. Not checked
==============

The place of ``cfg_req`` in the cases that meet a frame start rests on the
transfer count of section 1, which the bench does not see. A top whose
transfer took one cycle more or less would make those cases fail, not pass.
The case of an ``APPLY`` and a ``MAINT`` request in the same cycle cannot be
made at the pins, and no apply reaches a multiframe boundary while
``FORCE_AIS`` is set. A ``MAINT`` write cut by an APB reset was not run.

With ``chase_all`` of the mutant record (``runs/mutants_1_2.rst``) merged,
the patched bench has twelve runs, the sign-off's limit, and passed the
design and bench checks of both ECO configurations (22.4 s of simulation at
``emux_slice_ais``, 25.4 s at ``emux_ais``, limit 40 s). Coverage, mutants and
the gate-level runs of the patched bench are those of the closing run
(``runs/eco_1_2.rst``).
