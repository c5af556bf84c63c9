.. ----------------------------------------------------------------------------
.. mutants_1_2.rst : mutant survivors of release 1.1 taken up again
.. ----------------------------------------------------------------------------

=======================================
Mutant survivors of release 1.1
=======================================

1. What was run
===============

Twelve mutants survived the closing run signoff-7 of release 1.1: the slice's
20, 29, 97, 106, 108 and 109, the ingest's 4 and the top's 10, 29, 90, 96 and
108 (``runs/signoff_7.rst``, section 4). The RTL did not change. The bench
gained one run, ``+test=chase_all``. Release 1.1's bench stays as it is, so
the run is part of the ECO's patch (``eco/ais.patch``) and of the bench lists
of ``designs/emux_slice_ais.json`` and ``designs/emux_ais.json``. The runs
below were made on a working copy of release 1.1 with the run added to the
three levels' bench lists, each in its own output folder, one at a time and
with ``-j 4``:

=================  ==========================================================  ========  ========
Run                Command                                                     Bench     Time
=================  ==========================================================  ========  ========
before, slice      ``signoff run signoff/emux_slice.toml --only                1.1       10 min
                   bench,mutants -j 4 --out build/base_slice``
before, top        the same with ``signoff/emux.toml``, ``build/base_top``     1.1       18 min
after, slice       as before, ``--out build/after_slice``                      +chase    10 min
after, ingest      the same with ``signoff/emux_ingest.toml``                  +chase    5 min
after, top         the same with ``signoff/emux.toml``                         +chase    18 min
=================  ==========================================================  ========  ========

The runs "before" drew the same mutants and found the same survivors as
signoff-7, with the same numbers. The ingest was not run before, since its
one survivor is a memory pin (section 3.2). Between runs, single mutants were
tried on scratch builds of the sign-off's mutated netlist with a working copy
of the bench, which are not kept.

2. Counts before and after
==========================

The following table gives the mutants caught, all and control, against the
bars of 26 of 30 and 14 of 20.

============  ==================  ==================
Level         signoff-7           After
============  ==================  ==================
emux_slice    28 of 30, 16 of 20  28 of 30, 16 of 20
emux_ingest   29 of 30, 20 of 20  29 of 30, 20 of 20
emux          28 of 30, 17 of 20  29 of 30, 17 of 20
============  ==================  ==================

The outcome of each survivor is given in the next table. "Killed" names the
run that fails on the mutant, "equivalent" the proof of section 4, and
"survivor" a cause read from the RTL that no run confirmed.

===========  ====  ====================  ============  ===============================================
Level        No.   Line                  Outcome       Case or run
===========  ====  ====================  ============  ===============================================
emux_slice   20    slice_fifo.sv:165     survivor      none; needs a size change of an enabled
                                                       tributary at an APPLY
emux_slice   29    slice_feed.sv:305     survivor      traced with the equivalence checker, not
                                                       proved (section 4.2)
emux_slice   97    slice_gmp.sv:192      survivor      none; needs two multiframe starts within
                                                       eleven cycles
emux_slice   106   slice_fifo.sv:258     survivor      ``chase_all`` does not reach it
emux_slice   108   slice_fifo.sv:483     survivor      ``chase_all`` does not reach it
emux_slice   109   slice_fifo.sv:256     survivor      ``chase_all`` does not reach it
emux_ingest  4     sram_2p_128x64.sv:16  survivor      none; a memory pin (section 3.2)
emux         10    slice_gmp.sv:62       survivor      ``chase_all`` does not reach it
emux         29    slice_scatter.sv:118  killed        ``chase_all``
emux         90    slice_fifo.sv:248     survivor      ``chase_all`` on slice 1 does not reach it
emux         96    emux_timing.sv:313    equivalent    equivalence checker on the path of
                                                       ``tim_mfs`` (section 4.1)
emux         108   slice_fifo.sv:405     survivor      ``chase_all`` on slice 2 does not reach it
===========  ====  ====================  ============  ===============================================

3. Causes
=========

3.1 Slice
---------

Mutant 20 clears bit 3 of the wrapped sum ``zero_sum``. The wrapped value is
taken only when the write offset is the region's last word and a lead word
follows, and it is then exactly 0, so the bit is 0 either way. It differs
only when the write offset lies beyond the region, which needs the size of a
tributary that stays enabled to change at an APPLY (interface specification,
section 5.7, forbids this). A bench case would have to define behaviour that
the specification leaves open, so none was written.

Mutant 29 takes ``primed`` out of the feed's reset. After a core reset every
tributary is disabled, and ``primed`` is only set by a cell that passes the
check of an enabled tributary. The active set is loaded only at an APPLY
through the clock gate of ``u_active_gate``, and the same APPLY raises
``activate``, which clears ``primed``. An uncleared ``primed`` is therefore
never read. Section 4.2 gives the traces of the equivalence checker, whose
differences come from ``scan_en`` left free.

Mutant 97 lets a Cm result land in ``cm_next`` in a multiframe start cycle.
That needs a result in flight, so the start must come within eleven cycles
of the one before, as when an APPLY before the first frame restarts the
writer and the first frame's misaligned word restarts it again. The sequence
started by the second start writes every tributary's ``cm_next`` again
within eleven cycles, before the next JC row or multiframe start reads it.
Only a third start inside that window would carry the value on.

Mutants 106, 108 and 109 each remove one term of ``hidden`` or one bit of a
lead word's tributary number (bench record of release 1.1, section 2). Each
shows only when a read waits at a lead word or at issued zero words that are
the last words of their gap, or, for 108, when tributary 0 or 1 recentres
while a lead word of tributary 8 or 9 sits in lead register 2. The chase
plan of ``chase_all`` makes reads wait at the write pointer on all four
slices, with recentres right after a partner's gap, and still misses them:
the lead and zero words reach their banks before the fill is released.
A scratch copy that recentred tributaries 0 and 1 right after a gap of
tributaries 8 and 9 missed them too.

3.2 Ingest
----------

Mutant 4 clocks the write port of ``u_table2.u_ram`` on the falling edge, so a
write lands half a cycle early. This changes only a read of the written
address at the next rising edge, whose data the memory model gives as unknown
and which the lookup replaces with the write's own fields. The equivalence
checker compares a memory at its pins, where the mutant differs, so the
mutant cannot be proved there.

3.3 Top
-------

Mutant 29 clears bit 1 of one owner in the scatter's compare of slice 2, so
the ninth slot of a window counts the earlier slots of the wrong tributary.
In the slot maps of the release 1.1 bench no window of slice 2 has a
tributary with bit 1 of its number set in its ninth slot and in earlier
places. ``chase_all`` gives every slice tributaries 3 and 1 in alternate
blocks of four slots over slots 1 to 16 and tributaries 7 and 5 over slots 17
to 32, with data at the lanes. The mutant's run fails with::

    BENCH FAIL lane 2 MFAS 0 row 0 column 7 slot 25: byte 0x48, expected 0x0b
    (tributary 7 byte 4) (test chase_all, cycle 14587)

Mutant 10 makes a group's need 2 bytes short when the planned window holds
bit 1, which changes a decision only when slice 0's bytes miss a data word by
2 bytes or less. No case sets up such a shortfall at a decision, and the
chase of ``chase_all`` on slice 0 does not either.

Mutant 90 takes lead register 0 of slice 1 out of ``hidden`` and
``lead_busy``, and mutant 108 keeps the tributary number at the head of a
bank's issued words on slice 2 at its power-up value (the register has no
reset). The cases that the release 1.1 record named for them now run on
every slice: the chase plan in ``chase_all`` and, in a scratch run, the
recentre with gaps of 8 pending on tributaries 0 to 3 of ``bursts``. Neither
shows them, for the reason given for the slice's 106 to 109, and the
recentre run compares no lane bytes. The scratch run was not kept.

Mutant 96 inverts the reset value of ``tim_mfs``. It is proved equivalent in
section 4.1: a slice takes the station's copy of ``tim_mfs`` one cycle after
its own reset ends, when its ``word_q`` is still 0, and it uses ``mfs_q``
only together with ``word_q``.

4. Equivalence checker runs
===========================

4.1 Top mutant 96
-----------------

The proof was made on a scratch top, ``timing_path``, holding the whole fanout
of ``u_timing.tim_mfs``: ``emux_rstgen`` (its APB clock tied low, so that only
the core domain is kept), ``emux_timing``, one ``emux_station`` and one
``slice_out`` reset by ``slice_rst_n[0]``. The slice's other inputs of
``slice_out`` and the timing's configuration bus are free inputs, and the
outputs are those of ``slice_out`` and the timing's read data. In the top,
``timing_mfs`` reaches only the four stations, and a slice reads ``tim_mfs``
only in ``slice_out``, so equivalence of this top covers the block. The run
was ``tools/mutant_equiv.sh`` with the patch that sets ``tim_mfs`` to 1 in
the core reset, from a reset of 12 cycles (a scratch copy of the script with
two threads):

=====================================  =====  ===========================================
Job                                    Exit   Verdict
=====================================  =====  ===========================================
mutant 96, reset of 12 cycles          0      equivalent, certificate checked; golden x
                                              as don't care, registers not paired
control: ``tim_word`` reset to 1       1      not equivalent, a difference at
                                              ``out_valid``
=====================================  =====  ===========================================

The control shows that the run can see a reset value of the timing outputs
at the lane. The golden has x findings, so the script chose golden x as
don't care, as for the slice in release 1.1. ``scan_en`` was left free in
both jobs.

4.2 Slice mutant 29
-------------------

The difference that release 1.1 left untraced was reproduced with
``tools/mutant_equiv.sh`` and its traces were read. The script leaves
``scan_en`` free, and the later jobs hold it at 0:

=================================================  =======  ===========  =========================================
Job                                                scan_en  Exit         Result
=================================================  =======  ===========  =========================================
whole slice, reset of 4 cycles                     free     1            bank 0 address bit 3, frame 16
whole slice, clock gates read as enables           free     1            the same
``slice_regs`` and ``slice_feed`` alone            free     1            ``cell_skip[1]`` while no cell is
                                                                         checked
``slice_regs``, ``slice_feed``, ``slice_fifo``,    free     1            bank 0 address while it is enabled
bank pins qualified by their enables
whole slice, reset of 4 cycles                     0        2 (21 min)   no difference, no proof: the search
                                                                         for a register relation ran out
``slice_regs``, ``slice_feed``, ``slice_fifo``,    0        2 (11 min)   the same
bank pins qualified by their enables
=================================================  =======  ===========  =========================================

In the whole slice's trace ``scan_en`` is 1 in the cycles after the reset.
It is the test enable of every clock gate, so ``u_regs.active_clk`` pulses in
every cycle and ``trib_enable`` follows ``shadow_enable`` two edges later with
``pending`` and ``apply_now`` at 0. A disabled tributary whose ``primed`` the
mutant left set then becomes active without ``activate``, and its next cell
is taken as a gap. In the functional mode ``scan_en`` is held at 0, so this
is the cause of the untraced difference, and it is not a reachable state.
The smallest scratch top fails for another reason: ``cell_skip`` and
``cell_lead`` follow ``primed`` of the tributary that the last cell named,
also while no cell is checked, and ``slice_fifo`` registers them in every
cycle, though it uses them only in the cycle after the check of an enabled
tributary.

With ``scan_en`` held at 0 no difference was found, but neither job ended
in a proof. No case at the ports was found, so the mutant stays a survivor,
with the cause of section 3.1.

5. The new run
==============

``chase_all`` gives every slice the same ten ODU2 tributaries of 24 words, in
the slot map of section 3.3 for tributaries 1, 3, 5 and 7 and in blocks of
eight slots for the others, with data from the first frame as in
``equal_rates``. From frame 3 the chase plan of ``equal_rates`` runs on slices
0, 1, 2 and 3 in turn, without its backlog, each slice going back to paced
cells afterwards, and the run ends with every counter checked. The task
``chase_plan`` is a copy of the plan part of ``chase_gaps``. With the backlog,
a tributary left out of it was refilled too late and its lane showed zero
bytes where data was due (tributary 9 of the first slice chased, and
tributary 8 of slice 2 after slices 0 and 1 had passed). Without the backlog
but with slice 0 first in fixed priority, the refill of slice 3 came late and
its ``UNDERRUNS`` read 2, so the chase runs in rotating priority.

The one new check is the lane comparison on the new slot map, seen to fail on
the top's mutant 29 (section 3.3). The run passes on the RTL at every level
and on every other survivor.

6. Bench time
=============

``rtl_simulation_s`` of the runs after was 18.6 s at the slice, 20.8 s at
the ingest and 18.9 s at the top, against 40 s. The bench has ten runs of the twelve allowed. The
simulator's wall time of each run in the slice's bench after:

==============  ======  ========
Run             Cycles  Time (s)
==============  ======  ========
workload        26520   1.1
bursts          21015   0.9
errors          9974    0.5
equal_rates     31205   1.4
core_reset      24628   1.0
flow_config     35609   1.6
frame_pulse     43717   1.7
apb_reset       9003    0.5
reconfig        198822  9.0
chase_all       42436   2.3
==============  ======  ========

7. What is open
===============

* Ten survivors remain, the slice's 20, 29, 97, 106, 108 and 109, the
  ingest's 4 and the top's 10, 90 and 108. Their causes are read from the RTL;
  none is proved equivalent.
* The slice's mutant 29 was traced but not proved. Its differences come from
  ``scan_en`` left free, and with ``scan_en`` held at 0 the checker gave no
  answer within its budget.
* The proof of the top's mutant 96 is made on a scratch top cut from the
  block, not on the block itself, and treats the golden's x as don't care.
  The scratch top, the patches and the checker's logs are kept outside the
  repository.
* The backlog part of ``chase_gaps`` still runs on slice 0 only.
