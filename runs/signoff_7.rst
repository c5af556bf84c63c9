.. ----------------------------------------------------------------------------
.. signoff_7.rst : closing sign-off of release 1.1, runs signoff-5 to 7
.. ----------------------------------------------------------------------------

=======================================
Closing sign-off of release 1.1
=======================================

1. Runs
=======

Each run is ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=15`` in a clean clone beside the working checkout, so that the
lock check compares the locked limits, with an empty build folder.

=========  =======  =============  ==============================================
Run        Commit   Time           Result
=========  =======  =============  ==============================================
signoff-5  bf93417  21:17 - 22:45  22 of 24 steps; SIGNOFF PASS at every level;
                                   own checks scan-flush and flat-self-test failed
signoff-6  dbd54a1  22:37 - 22:46  stopped after its layouts, when signoff-5's
                                   flat-self-test failed; its three routed DEFs
                                   equal signoff-5's
signoff-7  4e09b63  22:47 - 00:25  24 of 24 steps; SIGNOFF PASS at every level;
                                   the top's step run twice (below)
=========  =======  =============  ==============================================

signoff-7's layouts and partition runs passed by 23:22. At 23:35 the disk
filled, beside other runs, while the top's run was in its mutant check
(``error run: signoff itself failed (OSError(28, 'No space left on
device'))``), and every run of the machine stopped with it. Space was freed,
and the rest of ``make signoff`` was run in the same clone and build
(``make signoff-top own-checks`` with the same arguments, 23:36 to 00:25),
which wrote the remaining steps into the same table. The top's step passed
on its second run.

Both failures of signoff-5 lay in the own checks, not in the design:

* ``scan-flush``: the structure check found 5,055 of the slice's scan
  flip-flops with an SE net that did not trace back to ``scan_en``, although
  every chain flushed. The flow now cuts the paths from ``scan_en``, so
  repair buffers that net with inverter pairs, and the netlist graph took
  the CKINVDCx20 inverters for logic. The graph counts CKINVDC cells as
  inverters (commit dbd54a1). On signoff-5's netlists the check then passes
  at every level, and with one inverter of the slice's enable tree replaced
  by a buffer it fails (5,036 enables inverted).
* ``flat-self-test``: the planted fault of fifty times the partitions' power
  read 2.11% at worst under release 1.1's grid, within the 2.5% limit, so the
  flat drop check was not seen to fail. The fault is now 200 times the power
  (commit 4e09b63); on signoff-5's build the self-test then sees both flat
  checks fail.

Between bf93417 and 4e09b63 only these two own checks, the make target of
the floorplan check (which reads the synthesis result in CI) and documents
changed, and the three routed DEFs of signoff-7 equal signoff-5's
(the same content but for their headers).

2. Sign-off figures
===================

The verdicts of signoff-7 were these::

    SIGNOFF PASS emux_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table was printed by ``scripts/run_figures.py`` from the three
levels' reports, with the SLVT share of each routed DEF and the overflow of
the flow's first global route from its log. TNS is 0 in every mode and
corner.

=================================  ============  ===========  ============
Figure                             emux_slice    emux_ingest  emux
=================================  ============  ===========  ============
Verdict                            PASS          PASS         PASS
Setup WNS, func SS (ps)            +54.5         +20.7        +87.9
Setup WNS, func FF (ps)            +169.9        +106.5       +260.3
Setup WNS, shift SS (ps)           +9054.5       +9020.7      +369.9
Setup WNS, shift FF (ps)           +9169.9       +9106.5      +625.6
Hold WNS, func SS (ps)             +28.5         +24.5        +10.6
Hold WNS, func FF (ps)             +9.7          +5.5         +4.1
Hold WNS, shift SS (ps)            +28.5         +24.5        +10.6
Hold WNS, shift FF (ps)            +9.7          +5.5         +4.1
Timed endpoints                    57,854        55,442       13,444
Clock latency, skew (ps)           261.2, 37.0   205.3, 43.3  435.0, 38.4
Router markers                     0             0            0
DRC violations                     0             0            0
Static drop (%)                    0.18          0.59         1.02
Power, workload (mW)               35.33         42.35        189
Cells, synthesis                   62,372        29,339       5,087
Cells, placed                      76,209        47,969       11,029
Utilization (%)                    57.27         65.59        77.49
Lines, branches (%)                99.55, 96.57  100, 100     99.22, 97.11
Mutants, all and control (%)       93.33, 80.00  96.67, 100   93.33, 85.00
SLVT share (%)                     9.3           4.0          0.9
Global-route overflow, first pass  305           5781         8
=================================  ============  ===========  ============

The top's timing is judged on the partitions' views; section 3 gives the
flat figures. The top's worst hold paths at FF (+4.1 ps) run from the APB
data inputs (``apb_pwdata``, minimum input delay 0) through the input
buffers that the clock tree hook adds to the APB registers; in signoff-4 the
top read +13.7 ps. The ingest's worst setup paths run from the
``feed*_ready`` inputs to the queues' clock gates under the port budget
(+20.7 ps, +41.7 ps in signoff-4 in an outline 7% larger). The slice's
setup slack rose from +33.2 to +54.5 ps, with repair aiming 20 ps inside the
clock.

The top's drop check reads, with each partition at its own run's power::

    drop/VDD  1.018 % (at most 1.7), 7.13 mV at u_ingest (311.904, 258.12)
    drop/VSS  0.608 % (at most 1.7), 4.26 mV at u_slice1 (236.736, 115.944)

The goals held: the die areas (slice 31,353 of at most 33,300 um2, ingest
15,318 of 16,450 um2, top 187,292 of 198,000 um2), lane valid cycles 81.87%
(at least 81.85%) and cells accepted 100%. The top's levels check read both
partitions' reports as PASS.

The top's first global route leaves 8 tracks of overflow against the
platform's derated capacity (5 on M2, 2 on M4, 1 on M6; 1,017 in
signoff-4), in the channel below the ingest. ``make grt-capacity
LEVEL=emux`` on this build routed the placement after the clock tree again:

============================  =====  =============
Adjustment on M2 to M7        Total  Wire length
============================  =====  =============
0.25 (the platform's)         8      252,596 um
0 (full capacity)             0      249,455 um
============================  =====  =============

3. Own checks
=============

Excerpts of the own checks' logs of signoff-7 (``build/signoff/<step>.log``)::

    check_floorplan: 35 passed, 0 failed   (floorplan-emux_slice)
    check_floorplan: 35 passed, 0 failed   (floorplan-emux_ingest)
    check_floorplan: 36 passed, 0 failed   (floorplan-emux)
    check_vt: pass: SLVT 9.3% of 76209 cells, limit 28%
    check_vt: pass: SLVT 4.0% of 47969 cells, limit 28%
    check_vt: pass: SLVT 0.9% of 11029 cells, limit 28%
    check_pin_order: pass: 1038 north pins, west to east as the neighbor's list
    scan_chains.py: 0 failures in 18 s  PASS
    reset_outputs.py: 0 failures in 46 s  PASS
    check_latency: pass: 8 cycles on all four lanes in every frame, limit 9
    check_latency: self-test pass: 3 of 3 caught
    self-test: both seen to fail
    self-test: both seen to fail
    self-test: every fault seen to fail
    FLAT TIMING PASS
    FLAT IR PASS
    MODEL CHECK PASS
    ABSTRACT CHECK PASS
    abstract_check: 1173 pins, 1038 on the north edge, against final.def and 1 pin list(s)

Flat timing of the top with the five partition copies (146,531 setup
endpoints), worst slack in ps::

    mode   corner check        WNS        TNS  failing  endpoints  verdict
    func   SS     setup       50.6        0.0        0     146531  PASS
    func   SS     hold        10.5        0.0        0     146446  PASS
    func   FF     setup      265.6        0.0        0     146531  PASS
    func   FF     hold         4.0        0.0        0     146446  PASS
    shift  SS     setup      361.8        0.0        0     146531  PASS
    shift  SS     hold        10.5        0.0        0     146446  PASS
    shift  FF     setup      619.6        0.0        0     146531  PASS
    shift  FF     hold         4.0        0.0        0     146446  PASS

Flat drop, top grid plus each partition's own, limit 2.5%::

    rail  where       top grid      own     flat  flat %  verdict
    VDD   top cells       2.98              2.98    0.43  PASS
    VDD   u_slice0        0.25     1.21     1.46    0.21  PASS
    VDD   u_slice1        0.25     1.21     1.46    0.21  PASS
    VDD   u_slice2        0.26     1.21     1.46    0.21  PASS
    VDD   u_slice3        0.26     1.21     1.46    0.21  PASS
    VDD   u_ingest        0.12     3.25     3.37    0.48  PASS
    VSS   top cells       3.59              3.59    0.51  PASS
    VSS   u_slice0        0.27     1.29     1.56    0.22  PASS
    VSS   u_slice1        0.27     1.29     1.56    0.22  PASS
    VSS   u_slice2        0.22     1.29     1.51    0.22  PASS
    VSS   u_slice3        0.22     1.29     1.51    0.22  PASS
    VSS   u_ingest        0.16     4.13     4.29    0.61  PASS

4. Mutant survivors
===================

Every level's mutant check passed its bars (slice 28 of 30 and 16 of 20,
ingest 29 of 30 and 20 of 20, top 28 of 30 and 17 of 20). The survivors are
those of the bench's run record (``runs/bench_1_1.rst``), which gives the
cause read from the RTL for each; none is proved equivalent.

===========  ====  ========  ======================  ============================================
Level        No.   Set       Line                    Mutation
===========  ====  ========  ======================  ============================================
emux_slice   20    all       slice_fifo.sv:165       bit 3 of ``zero_sum`` stuck at 0
emux_slice   29    all       slice_feed.sv:305       ``u_feed.rst_n`` stuck at 1, logic of
                                                     ``u_feed.primed``
emux_slice   97    control   slice_gmp.sv:192        ``mf_start`` stuck at 0 as the condition of
                                                     ``cm_cur[t] <= cm_next[t]``
emux_slice   106   control   slice_fifo.sv:258       ``lead_trib[i] == t`` stuck at 0, logic of
                                                     ``u_fifo.hidden``
emux_slice   108   control   slice_fifo.sv:483       bit 2 of the ``lead_trib`` write condition
                                                     stuck at 0
emux_slice   109   control   slice_fifo.sv:256       a queue entry's tributary match stuck at 0,
                                                     logic of ``u_fifo.hidden``
emux_ingest  4     all       sram_2p_128x64.sv:16    a queue's gated clock inverted at ``wclk`` of
                                                     ``u_table2.u_ram``
emux         10    all       slice_gmp.sv:62         bit 1 of the window byte count stuck at 0
                                                     (``u_slice0``)
emux         29    all       slice_scatter.sv:118    an owner bit stuck at 0 in an owner compare
                                                     (``u_slice2``)
emux         90    control   slice_fifo.sv:248       ``u_slice1.u_fifo.lead_valid[0]`` stuck at 0
emux         96    control   emux_timing.sv:313      bit 0 of the reset value of ``tim_mfs``
                                                     inverted
emux         108   control   slice_fifo.sv:405       ``keep_head`` stuck at 1 (``u_slice2``)
===========  ====  ========  ======================  ============================================

5. What failed or went unchecked
================================

* signoff-5 failed two own checks, whose defects are fixed (section 1); its
  sign-off verdicts and figures equal signoff-7's.
* The sign-off's checks ``frozen``, ``antenna``, ``rebuilt`` and ``faults``
  had nothing to judge at any level, and ``levels`` and ``record`` have
  nothing to judge at a partition.
* The sign-off DRC checks a sample of each die's 10 um windows and does not
  judge the rules that the kit's stock blocks break too. The kit has no LVS
  deck: the LVS check traced the GDS's metal and vias to the cells' pins.
* The memories' power is the requirements' assumption, and their timing has
  a typical view only; every power and drop figure and every path through a
  memory is an estimate.
