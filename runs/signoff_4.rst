.. ----------------------------------------------------------------------------
.. signoff_4.rst : closing sign-off signoff-4, SIGNOFF PASS at every level
.. ----------------------------------------------------------------------------

=======================================
Closing sign-off signoff-4
=======================================

1. Run
======

Run signoff-4 is ``make signoff SIGNOFF_ARGS=--record THREADS=8
SIGNOFF_CORES=15`` in a clean clone of commit ce57c37, placed beside the
working checkout so that the lock check compares the locked limits. The
clone's build folder started empty: the machine stop that cut off signoff-3
(``runs/signoff_3.rst``) had removed every build. The run started at 10:47
and ended at 12:45 (about two hours), with nothing else on the machine until
the partitions' release runs started beside the top's run at 11:34.

Commit ce57c37 holds the top's grid of c0adc30 (an M7 strap pair on each
partition's centre line, M8 pairs every 5.76 um, M9 pairs every 10.368 um)
and differs from it only in documents. The partitions' routed results are
the same as signoff-2's: every partition figure below equals that run's.

``build/signoff/steps.tsv`` of the run, 24 steps::

    pass  layout-emux_ingest      pass  floorplan-emux      pass  flat-timing
    pass  layout-emux_slice       pass  vt-emux             pass  flat-ir
    pass  layout-emux             pass  pin-order           pass  flat-self-test
    pass  signoff-emux_ingest     pass  scan-flush          pass  handoff-model
    pass  signoff-emux_slice      pass  reset-x             pass  model-check
    pass  signoff-emux            pass  latency             pass  abstract-check
    pass  floorplan-emux_slice    pass  gate-self-test      pass  view-self-test
    pass  vt-emux_slice
    pass  floorplan-emux_ingest
    pass  vt-emux_ingest
    24 passed, 0 failed

(The table is the file's lines laid out in three columns.)

2. Sign-off figures
===================

The verdicts were these::

    SIGNOFF PASS emux_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux_ingest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emux: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table was printed by ``scripts/run_figures.py`` from the three
levels' reports, with the SLVT share of each routed DEF and the overflow of
the flow's global route from its log. TNS is 0 in every mode and corner.

=================================  ============  ============  ============
Figure                             emux_slice    emux_ingest   emux
=================================  ============  ============  ============
Verdict                            PASS          PASS          PASS
Setup WNS, func SS (ps)            +33.2         +41.7         +93.8
Setup WNS, func FF (ps)            +152.2        +117.8        +331.9
Setup WNS, shift SS (ps)           +9033.2       +9041.7       +288.1
Setup WNS, shift FF (ps)           +9152.2       +9117.8       +585.3
Hold WNS, func SS (ps)             +25.5         +21.1         +34.9
Hold WNS, func FF (ps)             +11.7         +5.3          +13.7
Hold WNS, shift SS (ps)            +25.5         +21.1         +34.9
Hold WNS, shift FF (ps)            +11.7         +5.3          +13.7
Timed endpoints                    57,854        55,442        13,444
Clock latency, skew (ps)           270.3, 31.9   206.6, 41.8   452.5, 31.8
Router markers                     0             0             0
DRC violations                     0             0             0
Static drop (%)                    0.31          0.45          0.88
Power, workload (mW)               35.22         42.47         189
Cells, synthesis                   62,372        29,358        5,117
Cells, placed                      80,560        46,180        11,472
Utilization (%)                    61.62         60.14         76.57
Lines, branches (%)                99.33, 96.26  100, 100      99.08, 96.93
Mutants, all and control (%)       90.00, 80.00  86.67, 90.00  93.33, 85.00
SLVT share (%)                     16.8          5.6           3.3
Global-route overflow, first pass  714           1501          1017
=================================  ============  ============  ============

The top's timing is judged on the partitions' views; section 3 gives the
flat figures. The top's worst setup path runs from the configuration
register ``u_cfgx.cfg_addr[1]`` to its copy in the east station,
``u_station3.u_cfg.cfg_addr[1]`` (+93.8 ps, against +108.0 ps in
signoff-1b). The top's power of 188.93 mW counts each partition copy with
its own run's power::

    note: each emux_slice counts with the 35.22 mW of its own run
    note: each emux_ingest counts with the 42.47 mW of its own run

The top's drop check, which failed in signoff-2 and signoff-3, passes::

    PASS  ir           2 of 2 items passed, 803 s
            drop/VDD: 0.88314 % (at most 1.7), 6.18 mV at u_ingest (298.08, 262.44)
            drop/VSS: 0.83571 % (at most 1.7), 5.85 mV at u_ingest (298.08, 262.824)
            note: static, with ideal supplies: VDD over its 57 pin shapes on M9; VSS over its 57 pin shapes on M9

The lock check compared the locked limits beside the clone and passed at
every level. The goals held: the die areas (slice 29,561 of at most 29,600
um2, ingest 16,427 of 16,450 um2, top 181,566 of 181,600 um2), lane valid
cycles 81.87% (at least 81.85%) and cells accepted 100%. The top's levels
check read both partitions' reports as PASS and counted 282,655 cells over
all levels. The record check wrote the top's 16 figures to
``runs/signoff.csv`` (commit f09c17c). The bench took 30.5 s of simulation
at the slice, 23.2 s at the ingest and 23.1 s at the top, with the
partitions' runs side by side.

The top's mutant survivors are two of 30 (``slice_gmp.sv`` line 62, a bit of
the window byte count; ``slice_scatter.sv`` line 118, an owner compare) and
three of 20 control mutants (``slice_fifo.sv`` lines 248 and 405, and the
multiframe counter's reset value in ``emux_timing.sv`` line 313); section 4
lists every level's survivors.

The top's global route leaves 1,017 tracks of overflow (325 on M7, 387 on
M3, 287 on M5), against 499 in signoff-1b. Its router reports the tightest
area at 115% of what detailed routing can fill (148.2 to 150.5 um,
289.6 to 291.8 um), in the north strip west of the ingest, and 0.1% of the
die above 100%. Detailed routing ended with no marker and the sign-off DRC
found no violation. The top's placement after the clock tree was routed
globally again with ``make grt-capacity LEVEL=emux`` (the flow's global
route arguments, every routing layer's capacity adjustment set one layer at
a time), on this run's build:

============================  ===  ===  ===  ===  ===  ===  =====  =============
Adjustment on M2 to M7        M2   M3   M4   M5   M6   M7   Total  Wire length
============================  ===  ===  ===  ===  ===  ===  =====  =============
0.25 (the platform's)         3    387  10   287  5    325  1017   243,323 um
0 (full capacity)             1    0    0    0    0    0    1      240,457 um
============================  ===  ===  ===  ===  ===  ===  =====  =============

The first line equals the flow's report, and with the full capacity one
track of M2 stays over, in the tightest area the router names (150.5 to
152.8 um, 289.6 to 291.8 um, 118% of what detailed routing can fill; 0.2%
of the die lies above 100%). That area lies at the top of the channel west
of the ingest, 4.5 um from the ingest's north-west corner. The overflow is
therefore against the derated capacity but
for that one track, which detailed routing cleared. The rise from signoff-1b
was not traced to a cause; the top's grid changed in between (the M7 centre
pairs and the denser M8 and M9 with their via stacks down to M7).

3. Own checks
=============

Every own check of ``make signoff`` passed on this build. Excerpts of their
logs (``build/signoff/<step>.log``)::

    check_floorplan: 35 passed, 0 failed                         (slice)
    check_floorplan: 35 passed, 0 failed                         (ingest)
    check_floorplan: 36 passed, 0 failed                         (top)
    check_vt: pass: SLVT 16.8% of 80560 cells, limit 28%
    check_vt: pass: SLVT 5.6% of 46180 cells, limit 28%
    check_vt: pass: SLVT 3.3% of 11472 cells, limit 28%
    check_pin_order: pass: 1038 north pins, west to east as the neighbor's list
    scan_chains.py: 0 failures in 23 s  PASS
    reset_outputs.py: 0 failures in 53 s  PASS
    check_latency: pass: 8 cycles on all four lanes in every frame, limit 9
    check_latency: self-test pass: 3 of 3 caught
    FLAT TIMING PASS
    FLAT IR PASS
    self-test seen to fail                                      (flat checks)
    MODEL CHECK PASS
    abstract_check: 1173 pins, 1038 on the north edge, against final.def and 1 pin list(s)
    ABSTRACT CHECK PASS
    self-test: every fault seen to fail                         (view checks)

Flat timing of the top with the five partition copies (146,531 setup
endpoints), worst slack in ps::

    mode   corner check        WNS        TNS  failing  endpoints  verdict
    func   SS     setup       31.1        0.0        0     146531  PASS
    func   SS     hold        20.8        0.0        0     146446  PASS
    func   FF     setup      328.5        0.0        0     146531  PASS
    func   FF     hold         5.3        0.0        0     146446  PASS
    shift  SS     setup      281.3        0.0        0     146531  PASS
    shift  SS     hold        20.8        0.0        0     146446  PASS
    shift  FF     setup      581.9        0.0        0     146531  PASS
    shift  FF     hold         5.3        0.0        0     146446  PASS

The flat setup at SS (+31.1 ps) lies 2.1 ps under the slice's own +33.2 ps,
at ``u_slice3``; hold inside every partition equals its own run's figure
within 0.2 ps.

Flat drop, top grid plus each partition's own, limit 2.5%::

    rail  where       top grid      own     flat  flat %  verdict
    VDD   top cells       3.56              3.56    0.51  PASS
    VDD   u_ingest        0.58     3.18     3.76    0.54  PASS
    VSS   top cells       4.00              4.00    0.57  PASS
    VSS   u_ingest        0.56     2.38     2.94    0.42  PASS

(the slices lie between 0.30% and 0.36%). The four-state reset check passed
at every level and in all three orders of the top's resets, ``together``
included, and the scan flush traced and flushed all 23 chains at the top's
pins and the four chains of each partition level.

4. Mutant survivors
===================

Every level's mutant check passed its bars. The following table lists each
surviving mutant of this run, from the notes of the level's log (the
sign-off command's own words, its tool's cell names left out). The top's
mutants are drawn from the whole design, partitions included.

===========  ====  ========  ======================  ============================================================
Level        No.   Set       Line                    Mutation
===========  ====  ========  ======================  ============================================================
emux_slice   20    all       slice_fifo.sv:165       bit 3 of 'zero_sum - ({1'b0, check_last} + 11'd1)' stuck at
                                                     0, in the logic of u_fifo.zero_sum
emux_slice   25    all       slice_gmp.sv:143        bit 3 of the value after 'if (sequence_trib == 4'(t)) begin'
                                                     inverted, in the logic of u_gmp.seq_fill
emux_slice   29    all       slice_feed.sv:305       u_feed.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic
                                                     of u_feed.primed
emux_slice   97    control   slice_gmp.sv:192        u_scatter.mf_start stuck at 0 as the condition of 'cm_cur[t]
                                                     <= cm_next[t];', in the logic of u_gmp.cm_next
emux_slice   106   control   slice_fifo.sv:258       'lead_trib[i] == 4'(t)' stuck at 0, in the logic of
                                                     u_fifo.hidden
emux_slice   108   control   slice_fifo.sv:483       bit 2 of 'lead_trib[lead_in] <= target' stuck at 0 as the
                                                     condition of 'lead_trib[lead_in] <= target', in the logic of
                                                     u_fifo.lead_trib
emux_slice   109   control   slice_fifo.sv:256       'queue_valid[b][d] & (queue_trib[b][d] == 4'(t))' stuck at 0
                                                     in 'hidden[t] = 1'b1;', in the logic of u_fifo.hidden
emux_ingest  2     all       ingest_queue.sv:126     u_steer.g_slice[0].u_queue.take stuck at 1 as the condition
                                                     of 'end else if (take) begin', in the logic of
                                                     u_steer.g_slice[0].u_queue.link_valid_next
emux_ingest  4     all       sram_2p_128x64.sv:16    u_steer.g_slice[0].u_queue.g_slot[0].u_gate.clk inverted at
                                                     pin wclk of u_table2.u_ram
emux_ingest  5     all       clock_gate.sv:12        u_steer.g_slice[0].u_queue.g_slot[0].u_gate.test_enable
                                                     stuck at 1 at pin SE of
                                                     u_steer.g_slice[2].u_queue.u_gate_link.u_icg
emux_ingest  26    all       ingest_regs.sv:120      u_regs.wr_slice[1] stuck at 0 in 'if (table_write) begin',
                                                     in the logic of u_regs.wr_slice
emux_ingest  96    control   ingest_lookup.sv:147    'wr_grant && wr_flow == 9'(flow)' inverted as the condition
                                                     of 'if (wr_grant && wr_flow == 9'(flow)) begin', in the
                                                     logic of u_lookup.valid_bits
emux_ingest  104   control   ingest_lookup.sv:413    u_lookup.s2_read inverted as the condition of 'if (s2_read)
                                                     begin', in the logic of u_lookup.rd_valid
emux         10    all       slice_gmp.sv:62         bit 1 of 'window_valid ? {2'd0, window_bytes[t]} : 7'd0'
                                                     stuck at 0 in 'need = group_bytes[t] + {3'd0,
                                                     head_phase[t]}', in the logic of u_slice0.u_gmp.enough
emux         29    all       slice_scatter.sv:118    u_slice2.u_scatter.owner[33] stuck at 0 in 'owner[q] ==
                                                     owner[p]', in the logic of u_slice2.u_scatter.new_offset
emux         90    control   slice_fifo.sv:248       u_slice1.u_fifo.lead_valid[0] stuck at 0
emux         96    control   emux_timing.sv:313      bit 0 of a constant inverted in 'if (core_reset) begin', in
                                                     the logic of u_timing.tim_mfs
emux         108   control   slice_fifo.sv:405       'queue_valid[b][0] & ~queue_pop[b] &
                                                     ~flush[queue_trib[b][0]]' stuck at 1 as the condition of 'if
                                                     (keep_head) begin', in the logic of
                                                     u_slice2.u_fifo.queue_trib
===========  ====  ========  ======================  ============================================================

The README (section 1) gives a cause for the four survivors of the ingest's
whole set, read from the RTL and not shown by a run; the others have no
cause given. No new test was
added in this run, and each survivor needs a better test.

5. What failed or went unchecked
================================

* Nothing failed. The sign-off command's checks ``frozen``, ``antenna``,
  ``rebuilt`` and ``faults`` had nothing to judge at any level (no frozen
  view, no antenna rules in the kit, no rebuilt view, no planted fault
  listed), and ``levels`` and ``record`` have nothing to judge at a
  partition.
* The sign-off DRC checks a sample of each die: the top on 372 of its 1,860
  windows of 10 um, the slice on 62 of 308 and the ingest on 36 of 174.
  Markers of the rules that the kit's stock blocks break too are counted and
  not judged (top: 392,359 markers in 13 rules).
* The kit has no LVS deck: the LVS check traced the GDS's metal and vias to
  the cells' pins and extracted no device, and at the top it did not trace
  inside the partitions (their own runs did).
* The top's global-route overflow rose from 499 (signoff-1b) to 1,017; it
  is against the derated capacity but for one M2 track (section 2), and its
  rise was not traced to a cause.
* The memories' power is the requirements' assumption, and their timing has
  a typical view only; every power and drop figure and every path through a
  memory is an estimate.
* The mutant survivors of section 4 (slice 3 of 30 and 4 of 20 control,
  ingest 4 and 2, top 2 and 3) stand; no new test was added in this run.
