.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

==========================
Temuka-EMUX design review
==========================

The architecture was reviewed before design work by reviewers who had no part
in it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show with a failing case
(R1 to R12). The plan was then fixed. A second review of the fixed plan and its
interface rules found four more cases (S1 to S4). A finding is serious when
the failing case loses data, breaks the lane output or misses a sign-off
target, and minor otherwise. Later changes to the architecture get the same
review.

The findings are listed in the following table. The covering runs are the
testbench runs named in the last column, the floorplan and placement checks of
the flow, and the sign-off checks.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
R1    A link moves one cell every two cycles and      serious   The fabric burst bound is stated as an          ``bursts`` (at the bound
      the fabric cannot be held off. Six                        assumption on the neighbor, and each slice      and beyond it),
      back-to-back cells for one slice lost the                 has a queue of four cells besides the cell on   ``workload``
      sixth, and every second cell after it.                    its link.                                       (``cells_accepted_pct``)
R2    A cell dropped for a bad payload CRC left the   serious   A cell with a bad payload CRC is forwarded as   ``errors``
      client 56 bytes short, and the far end lost               a fill cell. The slice fills gaps of up to 8
      frame for several ODU2 frames.                            cells with 56 zero bytes each and recentres
                                                                the FIFO beyond that.
R3    Ten equal-rate ODU2s with aligned regions       serious   The bank is the word address plus the           ``equal_rates``
      needed all their refills from one bank in one             tributary number, modulo 4. Prefetch holds
      group. Ten reads took ten cycles, staging was             four words per tributary, and every bank
      written late and feed writes waited.                      leaves a write slot.
R4    Staging freed a group at a time sustains        serious   Staging is freed in 8-byte chunks. The writer   ``workload`` at the chosen
      5(D-1)/10 words per cycle, 50% at depth 2                 timing is worked at depths 2 to 4 in the        ``STAGE_GROUPS`` = 2
      against the 81.9% that a lane needs.                      design specification, section 5, and depth 2
                                                                is chosen.
R5    The table macros keep stale entries through a   serious   The 512 valid bits are flip-flops with reset.   ``core_reset``, four-state
      core reset and random ones at power-up. A                                                                 simulation
      cell of a flow never configured reached a
      live tributary, and a feed valid went unknown
      in four-state simulation.
R6    A configuration write landed between a cell's   serious   Write-back and configuration write disjoint     ``flow_config``
      table read and its write-back, and the                    fields under the write mask. The configuration
      write-back restored the old fields. Under                 write takes the port at once and a displaced
      sustained traffic a configuration write could             write-back waits in a holding register that
      also wait for the whole burst.                            the bypass covers.
R7    With the word cadence taken from the measured   serious   A flywheel with a programmable ratio, pulses    ``frame_pulse``, latency on
      pulse period, one missing pulse left the                  accepted in a window, misses and strays         all four lanes
      lanes at 41% for good, a double pulse                     counted, resynchronization after three strays,
      measured one cycle, and the first frame had               frame 0 started by the first pulse.
      no period.
R8    At 105 x 170 um and 53% the slice had           serious   The slice is planned at about 112 x 180 um      cell and area count of the
      3,843 um\ :sup:`2` for cells after its banks,             and the die at about 500 x 265 um. The first    first synthesis, floorplan
      and its 9,300 scan flip-flops alone took                  synthesis sets the real sizes, 138.24 x         check of utilization
      3,390 um\ :sup:`2`.                                       213.84 um and 596.16 x 304.56 um.
R9    The top's M8 and the partitions' M6 pins run    serious   M7 strap pairs over every partition, partition  power grid check of the
      in the same direction, so M8 meets an M6                  origins snapped to the M6 strap pitch, and the  top, flat IR drop
      strap only by chance, and no M8 pitch fits                V6 and V7 stacks counted in the top's 1.7%.
      both partition rows.
R10   About 18 APB writes for a new ODU2 take         minor     An explicit apply command with a pending bit,   ``reconfig``
      0.9 us. A copy at every multiframe boundary               and a configuration order (slice, apply, wait,
      split about 1% of them, and the flow entry                flow entry). Cells for an inactive tributary
      went live before its tributary.                           are dropped and counted.
R11   Clock gates with their test enable on           minor     The test enable is driven by ``scan_en``.       scan shift simulation,
      ``test_mode`` are all open in capture, so                                                                 gate-level runs
      their enable logic is never tested.
R12   With feed pins on a side edge the two           minor     Feed, timing and configuration pins are on the  floorplan check of pin
      mirrored middle slices face each other, and               north edge toward the ingest, so these feeds    sides, congestion map of
      518 feed wires drop through one 12 um                     cross the channel below the ingest.             the top's global route
      channel.
S1    Nine back-to-back cells at the bound fill the   serious   The slice reserves a gap's words at once and    ``bursts`` (gaps of 1 to 8
      queue exactly. When the first follows a gap of            its zero engine writes them in the background   at the bound, 52 gaps of 1
      8, writing 448 zero bytes first holds                     in groups of four words, with one group of      behind a gap of 8, a
      ``feed_ready`` low for many cycles and later              run-ahead in each bank, most waiting gaps       recentre with gaps pending
      cells are lost, which makes more gaps. A bank             first. Eight gap entries per tributary hold     on four tributaries, and
      wait behind reads can also hold the link. A               the worst case of the burst bound with a cycle  the bench's check that
      later run found that a third gap of one                   of margin in every bank (specification,         ``feed_ready`` never
      tributary within about 20 cycles, or a                    section 3.4), so within the bound               falls), ``errors``
      recentre with zero words pending, still held              ``feed_ready`` never falls.
      the link for up to 12 cycles.
S2    A flywheel that only freewheels drifts from     serious   Every accepted pulse re-anchors the flywheel,   ``frame_pulse``
      the framer's pulses. The pulses then fall                 and the words of a frame are spread over
      outside the window, three strays resynchronize            ``CADENCE`` cycles, fewer than the period less
      and cut a frame, and a frame spread over the              the window, so a frame is cut only by a
      whole period can overlap an early next pulse.             resynchronization.
S3    An APB reset asserted asynchronously reaches    serious   Assertion and release are both synchronized.    ``apb_reset``,
      synchronous-reset registers of the transfer               The raw reset pins reach only the               ``core_reset``, sign-off
      logic mid-cycle. The request to the core can              synchronizers, and a reset pulse lasts at       crossings check
      glitch and the running core can take a                    least 3 cycles.
      spurious or partly written access.
S4    A write-back held by a configuration write      serious   A newer write-back of the same flow cancels     ``flow_config``
      drains after a newer write-back of the same               the held one. A configuration write waits
      flow and restores the older sequence. A                   while the holding register is occupied, which
      second configuration write displacing                     during an unbroken run of kept cells to other
      another write-back loses one of them.                     flows lasts until the run breaks.
====  ==============================================  ========  ==============================================  ===========================

The gate-level runs of the routed netlists found one more case (I1), given in
the following table. It comes from the four-state reset simulation of the
top, not from a review.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
I1    At power-up both reset pins fall together for   serious   A core reset in progress is held while the APB  ``core_reset`` (both
      their minimum pulse. The core leaves reset                reset is seen asserted in the ``clk`` domain    resets together in
      about 20 ns before the APB domain's internal              and for 48 cycles after its release             traffic, access in the
      reset asserts, takes a request from the                   (interface specification, section 9.1), so the  first cycle after),
      unreset transfer registers and writes an                  APB transfer registers are reset and their      four-state reset
      arbitrary value into the frame timing                     request seen low first. Both pins may come      simulation of the top,
      registers, so the lanes go unknown.                       from one source (section 9.4).                  all three orders
====  ==============================================  ========  ==============================================  ===========================


Two later changes to the architecture were reviewed before their RTL, each by
a reviewer who had only the specification's sections and the change, hunting
faults with a failing case: the hold of the core reset for I1 (C1 to C4) and
the faster zero engine for S1 (C5 to C10). The findings are listed in the
following table.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
C1    Two sources at power-up: ``rst_n`` pulses       serious   The interface specification (section 9.4)       four-state reset simulation
      while ``apb_rst_n`` stays high and pulses only            requires the two pulses to overlap at power-    of the top, orders
      later. The hold count has never been loaded,              up, with ``apb_rst_n`` low at least 2 ``clk``   ``together``, ``apb_first``
      so the core leaves reset while the APB domain             cycles before ``rst_n`` rises. One source       and ``power_up``
      is unreset (unknown in four-state simulation).            meets this. No design can help a domain that
                                                                has not been reset.
C2    One source, minimum pulses: the core now        serious   Section 9.1 gives the held release in a table   ``core_reset`` (both resets
      leaves reset about 50 cycles after the APB                of its own (internal reset after edge 50,       together), model test of
      release, but the release table still gave                 partitions after 51, first cell at edge 52,     the release edge
      edges 2 to 13, so a bench built from it counts            counted from the first edge that samples
      ignored cells.                                            ``apb_rst_n`` high).
C3    The proposed text put the release one edge      minor     The text follows the RTL: after edge 50.        model test of the release
      late (edge 51).                                                                                           edge
C4    The 48-cycle hold covers the APB reset only if  minor     Section 9.1 requires ``apb_clk`` of 40 MHz or   review only
      ``apb_clk`` runs at about 40 MHz or more                  more during the APB reset.
      during the reset, which was not stated.
C5    Two tributaries reveal gaps of 8, then cells    serious   The force is set only when a read took the      ``make zero-peak``: each
      of two others alternate at link rate with a               bank from a waiting zero or lead word, and      bank's read wait for writes
      word in the same bank as a reader's next word.            cell writes neither set nor clear it, so a      held to 3 cycles on
      The zero word's force is set again after each             read waits at most 3 cycles.                    ``workload``, ``bursts``,
      aged cell write, so the reader gets no cycle                                                              ``chase_all`` (3 at worst)
      in that bank for about 28 cycles, against the                                                             and the zero engine's cases
      ring reserve of section 5.1.
C6    Beyond the burst bound (gaps of 8 every two     serious   A gap cell whose tributary has all 8 entries    ``bursts`` (one and ten
      cycles) a ninth gap finds the entries full.               in use waits with ``feed_ready`` low, the one   cells over the bound, exact
      The plan had only an assertion, so the gap's              case left in interface section 4.4, and the     drops); ``make zero-peak``:
      words would never be written and stale words              ingest counts what its queue then drops.        a monitor fails the run if
      would reach the lane.                                                                                     within the bound
                                                                                                                ``feed_ready`` falls other
                                                                                                                than for a gap-entry wait
                                                                                                                of at most 6 cycles
                                                                                                                (interface specification,
                                                                                                                section 4.4). Passes
                                                                                                                ``workload``, ``bursts``,
                                                                                                                ``chase_all``,
                                                                                                                ``zero_ahead_tb`` and
                                                                                                                ``zero_queue_tb``.
C7    The sizing charged one cycle per cell, but a    minor     A per-bank timeline model (lead and cell words  ``bursts``, read-wait
      cell's lead word and cell word can share a                per bank, 2-deep issue queues, registered       monitor, ``make zero-peak``
      bank, which costs two.                                    pick) gives the busiest bank 3 to 15 cycles
                                                                per gap of 1 to 8 against 4 to 18 allowed. The
                                                                constructed worst pattern and 6,000 random
                                                                patterns within the bound peak at 8 entries.
                                                                This is a model, not a proof.
C8    The new text called the registers residue       minor     They are called lead words.                     review only
      words while section 5.2 used residue for the
      bytes kept at a recentre.
C9    After a recentre, pending zero words above the  minor     Section 5.2 says which words are stale and      review only
      new write pointer are overwritten by later                which are written again.
      cells, not stale as the text said.
C10   The text did not define which gaps count as     minor     Entries are the working gap and the waiting     ``bursts``, lane checks
      entries, and a registered pick could drop                 gaps. The state advances only at issue, so
      ``hidden`` for one cycle before its words are             every unwritten word is covered by an entry,
      issued.                                                   an issued word or a lead word.
====  ==============================================  ========  ==============================================  ===========================

The review of release 1.0 found seven faults (G1 to G7), each from the
closing run of release 1.0, its records or the weaknesses listed in the
README. They are given in the following table. The run records of the
release 1.1 floorplan and bench give the runs, and for G2 the mutants before
and after and every mutant left.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
G1    The slice's utilization on the plan's own       major     The slice is re-planned at 53% of its size      floorplan check, every
      measure (synthesized cells after the scan                 after the zero engine and the top around it     level; run replan-1 to
      swap and the memories against the core) was               (specification, section 9.1). The floorplan     replan-6
      56.5% against 53% (59.0% of all cells after               check takes that measure from the synthesized
      global placement), because the outline was                netlist and holds each partition within one
      kept when the zero engine added 6,046 cells,              point of its target; on release 1.0's outline
      and the check's target was moved to the                   it reads 56.5% and fails.
      measurement.
G2    The closing run signoff-4 left mutants that no  minor     Directed cases: gaps of 8 at link rate on       ``bursts``,
      run caught: 3 of 30 and 4 of 20 control                   slices 0 and 2 until a tributary's eight        ``flow_config``,
      mutants in the slice, 4 and 2 in the ingest, 2            entries are full and ``feed_ready`` falls,      ``reconfig``, the sign-off
      and 3 at the top. The ingest's 26 of 30 lay               with every cell and gap counted; a flow write   mutant check at every level
      below signoff-1's 29 of 30. Two of the                    to slice 2 that waits during an unbroken run
      ingest's act only while a slice holds                     of kept cells of other flows (S4), with its
      ``feed_ready`` low, which no run did, and one             cells after it; reads of a flow entry right
      only when a flow write's grant waits.                     behind a cell of another flow; cells of a flow
                                                                that no write made valid; the Cm that a
                                                                tributary's JC bytes announce, worked out from
                                                                its fill at the multiframe start. The mutants
                                                                left and why are listed in the run record of
                                                                the release 1.1 bench.
G3    The case of an APPLY with zero words pending    minor     The run measures each offset at the ports and   ``reconfig``,
      reached the writer's boundary by a measured               fails when a case misses. Cells of the leaving  ``flow_config``
      offset (24 cycles before the lanes start the              tributary 4 sent every two cycles across the
      multiframe, 8 cycles of feed), and the first              first APPLY's boundary give its lead; the gap
      flow write of each held write-back round                  cells of the second APPLY are placed with it
      landed on the held flow's cells by measured               between two cells of the leaving tributary 1,
      idle cycles. A change of the slice's staging              the first of which must be written and the
      or of the configuration path made either case             second dropped. Cells of a probe flow moved
      miss without failing.                                     between slices give a flow write's grant, and
                                                                each round's first write must meet the held
                                                                flow's cells at its planned place, as must the
                                                                first write of the S4 case meet the cells that
                                                                come once.
G4    The eight gap entries per tributary rest on a   minor     The specification's worst pattern (section      ``bursts``
      per-bank cycle model (S1, C7), but the bench              3.4) runs at the bound from a quiet link with
      reached six entries at most, so the bound was             no cell lost and every gap filled. Its peak,
      never met on the RTL. The cycle model is not              seen by a monitor bound into the slice outside
      in the repository: the model folder holds the             the bench (the bench sees the ports only), is
      reference model of cells, ingest, slice and               six entries: the model assumes a read in every
      lanes only.                                               bank in every cycle, but ``bursts`` has no
                                                                lane reads, and a slice's reads follow its one
                                                                lane, under one word a cycle on average.
                                                                Beyond the bound the same monitor sees all
                                                                eight entries in use and ``feed_ready`` low,
                                                                and no cell is lost. No peak is compared with
                                                                the model's, since the model is missing.
G5    The flow's constraints left ``scan_en`` free    minor     In the flow's own mode the paths from           flow's top reports of
      with a core-clock input delay, so its repair              ``scan_en`` and ``test_mode`` are false; both   replan-2 to replan-6; the
      and its reports worked on paths into the APB              sign-off modes hold them by case analysis.      placement check (SE pins
      domain that no sign-off mode has (-65.8 ps in             The chains behind them stay timed for hold      aside, fails on a missing
      the flow's top report of signoff-4).                      repair.                                         output delay)
G6    The top's first global route overflowed by      minor     Traced by the nets in each overflowing tile:    runs replan-2 to replan-6,
      1,017 tracks in signoff-4 (499 in signoff-1b),            the ingest's feeds 0 and 3 move to the ends     ``make grt-capacity``
      untraced.                                                 of its north edge, the north strip grows to
                                                                15.12 um and the channel below the ingest is
                                                                at least 8 um. The overflow falls to 1 (0 at
                                                                full capacity).
G7    ``make signoff`` from a clean clone with the    minor     ``requirements.txt`` lists every package that   prerequisite check, seen
      virtual environment of the continuous                     the own checks import. ``make signoff``         failing without numpy;
      integration failed ``flat-ir`` and                        installs them into a virtual environment of     run signoff-12, ``make
      ``flat-self-test`` after hours, on a missing              its own and checks them and the commands        signoff`` in that
      numpy.                                                    before its first step.                          environment
====  ==============================================  ========  ==============================================  ===========================

The ODU4-AIS change of release 1.2 (the ``MAINT`` register and AIS insertion
on each lane) was reviewed before its patch was written, by a reviewer who
had no part in it and had the requirements, both specifications and the
change with its intended implementation. The cases worked through were frame
boundaries (a write that meets a frame start, set and clear within one frame,
a frame cut by a resynchronization, frame 0 after a reset), the core and APB
resets alone during AIS with an access in the first cycle after each, an
APPLY next to a ``MAINT`` write, the JC bytes, MSI and counters of the first
normal frame, scan, the 128-bit output path, the top's decode and the frozen
layouts. The findings are given in the following table. A case that needs
two requests in one cycle on the configuration bus (an APPLY and a ``MAINT``
write together) cannot occur, because the bus carries one request at a time.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
A1    ``FORCE_AIS`` written 1 in cycle 200 and 0 in   minor     ``FORCE_AIS`` is a level sampled at each frame  ``ais`` (set and clear
      cycle 300 after a frame's ``tim_fs`` is never             start, so a set and clear between two frame     within one frame: every
      sampled 1 at a frame start: no AIS frame is               starts sends no AIS frame and ``AIS_ACTIVE``    frame normal)
      sent, while the change's wording has                      stays 0 (interface specification, section
      ``AIS_ACTIVE`` rise and fall at one frame                 5.8). No sticky request bit is added.
      start. An APB write takes about 100 ns of a
      1168 ns frame, so this can happen in service.
A2    The released bench's ``apb_reset`` run writes   minor     The patched bench moves that check to word      ``apb_reset`` in both ECO
      slice 3's word 0x48 (0xB20) and expects                   0x49, which stays unmapped, and checks          configurations
      ``apb_pslverr``; with ``MAINT`` there the                 ``MAINT`` on every slice.
      write completes and the run fails.
A3    With the slice patched and the released top,    serious   The top gets its own ECO with its own           ``ais`` (0x520, 0x720,
      an APB write to 0x520 is unmapped at the top              configuration and frozen table. Only the        0x920, 0xB20 complete,
      (``address_mapped`` takes slice words 0x40 to             ``apb_clk`` cones of ``u_cfgx.link_state``,     0x524 still fails),
      0x47 only), so no lane can be set to AIS.                 ``xfer_done`` and ``xfer_error`` change.        top ECO sign-off
A4    The cycle counts were given only at the slice   minor     Interface specification section 5.8 gives the   ``ais`` (writes placed
      pins, which the top-level bench cannot see,               counts at the slice pins and a window at the    against the frame start,
      and named no stages after the slice.                      lane pins: a frame leaving before the write's   each frame whole)
                                                                setup phase keeps the old value, one leaving
                                                                after ``apb_pready`` takes the new one.
A5    ``FORCE_AIS`` written after a core reset and    minor     Stated in section 5.8: ``AIS_ACTIVE`` changes   ``ais_reset`` (AIS set
      before the first frame pulse: ``AIS_ACTIVE``              only at frame starts, and frame 0 after the     before the first pulse,
      reads 0 until a pulse comes, so a driver that             first pulse is the first AIS frame.             frame 0 AIS)
      polls it waits without bound.
A6    No run of the released bench sets               minor     The ``ais`` and ``ais_reset`` runs check every  18 faults planted in the
      ``FORCE_AIS``, so a mutant of the mask, of the            byte of every AIS frame, the marks, the first   AIS logic, each caught
      kept bytes of word (0, 0) or of the                       normal frame's JC bytes and MSI, and the        (run record of the AIS
      frame-start enable survives.                              counters.                                       bench); the sign-off's
                                                                                                                mutant draw put none there
====  ==============================================  ========  ==============================================  ===========================

The review of release 1.1 found four faults (H1 to H4), each from its
closing run, its records or its closing list of weaknesses. They are given
in the following table.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
H1    The flow had no ECO stage, though the           major     An ECO stage (specification, section 11):       ``make signoff`` with the
      hand-off lists ECO scripts and ``make                     synthesis of the patch, the changed registers   ECO configurations
      signoff`` must rebuild the design with its                from an equivalence run, their cones copied     ``emux_slice_ais`` and
      ECOs.                                                     into the routed database, placement with the    ``emux_ais``; run record
                                                                other cells held, routing of the touched nets   of the ECO
                                                                and a repair round; its own sign-off
                                                                configuration with a frozen table.
H2    The specification's eight gap entries rested    major     The cycle model ``model/zero_engine.py``: the   model tests in CI,
      on a per-bank cycle model that was not in the             stated pattern needs eight, but nine or ten     ``make zero-peak``, run
      repository.                                               with gaps of 8 of other tributaries just        record of the zero engine
                                                                ahead, where the RTL holds ``feed_ready`` low
                                                                up to 4 cycles within the bound with no cell
                                                                lost. The specification (3.4) and interface
                                                                specification (4.4) now say so; the entries
                                                                stay at eight.
H3    Twelve mutants survived signoff-7; some act on  minor     ``chase_all`` runs the reads at the write       mutant check of the ECO
      one slice while their cases ran on others, and            pointer on every slice (top 29 killed); top     configurations; run record
      the difference found for the slice's mutant 29            96 proved equivalent on the cut of              of the mutants
      was not traced.                                           ``tim_mfs``; slice 29 traced to ``scan_en``
                                                                opening the clock gates, not proved in
                                                                functional mode (checker out of budget). Ten
                                                                survivors stay listed with their causes.
H4    The ingest's first global route overflowed by   minor     Traced to the horizontal demand over the row    run record of the ingest's
      5,781 tracks of the derated capacity,                     of flow tables in the middle of the ingest;     overflow, ``make
      untraced.                                                 at full capacity the same placement has none.   grt-capacity``
                                                                No planning fault; the plan stays.
====  ==============================================  ========  ==============================================  ===========================

The review of release 1.2 found five faults (K1 to K5), each from its closing
run, its records or its released design. They are given in the following
table.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
K1    The run record of release 1.2's ECO named the   minor     The record names the step (the equivalence      the record as committed
      equivalence checker's program in its stage                checker); the program's name stays in the
      table and in section 4.                                   tool notes.
K2    The slice's ECO goal allowed setup down to      minor     Specification, section 11.2: an ECO's goals     the next ECO's sign-off
      +4.5 ps from a start of +54.5 ps, 50 ps of                are set before its run from the released        configuration; no ECO in
      margin given away, where the change cost                  level and the patch (slack within 5 ps of the   release 1.3
      6 ps.                                                     start or the patch's own cost, cells and nets
                                                                from the patch's synthesized cones).
K3    No level carried a spare cell, so any change    serious   Spare islands at every level on a grid of at    floorplan check (islands,
      after the base layers needed new base layers.             most 50 um (specification, section 9.4),        mix, ties, clocks, reach)
                                                                created after global placement.                 and its self-test; closing
                                                                                                                run of release 1.3
K4    The ingest's queue of four cells drops 2        serious   Six lead word registers, only the oldest        ``make zero-peak``
      cells within the burst bound when nine gaps               written, through one select shared by the       (``zero_queue_tb`` and its
      with residues are revealed back to back with              banks, and a register freed in the cycle in     40 random lead bursts);
      their lead words in one bank (four lead word              which a steal writes its word. No lead wait     model tests in CI; run
      registers, every further gap cell waits).                 is left in the model or the RTL runs, at a      record of the zero engine
                                                                plan measure of 53.5% for the slice.
K5    Ten mutants survived signoff-8, and the         minor     A second draw of the mutant check at every      run record of the mutants
      sign-off's draw put no mutant in the AIS                  level, and every survivor of either draw        of release 1.3
      logic.                                                    killed, proved equivalent or listed with its
                                                                cause.
====  ==============================================  ========  ==============================================  ===========================

The spare design of section 9.4 was reviewed before its scripts were written,
by a reviewer who had no part in it and had the requirements, the
specification and the change. The cases worked through it and the findings
are given in the following table.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
N1    A spare flip-flop stitched into a scan chain    serious   Spare flip-flops stand off the chains with      scan checks of every
      drives the next stage, against the rule that              scan input and enable tied low; a change that   level, scan flush of
      no spare output drives anything.                          uses one joins it to a chain by metal.          every chain
N2    "Joined to the root clock" left open whether    minor     Section 9.4: traced through the neighbours'     floorplan check (a spare
      a spare flip-flop may sit behind a clock                  clock gates to the port, never on a gated       flip-flop behind a clock
      gate, where a register built later would                  clock.                                          gate fails)
      miss every cycle the gate is shut.
N3    A grid place inside a bank's or a table's       minor     A place in a keep-out moves out along the row   floorplan check (reach at
      keep-out, moved to its nearest side, left                 and splits into two islands, one on each side   most 36 um), slice 17 and
      cells on the far side up to 39 um from an                 (slice 17 islands, ingest 8).                   ingest 8 islands
      island at the ingest's row of flow tables.
N4    One tie cell for an island's 42 inputs          minor     Three tie cells an island (logic, select and    floorplan check (ties)
      exceeds a fanout that a later change can                  flip-flop), none driving more than 20 pins.
      cut and re-route one pin at a time.
N5    The utilization band counted the synthesized    minor     Spares are placed cells from global placement   floorplan check
      cells alone, so the spares' area could push a             on, and the plan's measure counts them (slice   (utilization)
      level out of its band unseen.                             53.3%, ingest 54.3% on the first placements).
N6    One XOR2 an island cannot build a 7-bit         minor     Two XOR2 and two XNOR2 an island; a 7-bit       floorplan check (mix)
      subtractor or a field compare near the                    subtractor draws on four islands.
      ingest's flow-table row within reach.
N7    The top's grid over its whole core puts         minor     At the top, a place over a partition moves      floorplan check of the top
      islands over partitions and several into one              off it, and one within half a pitch of a kept   (islands, reach)
      channel.                                                  island is dropped. A filter that also dropped
                                                                places with no top cell within 35 um at global
                                                                placement left two repair buffers 68.9 um from
                                                                an island and was taken out.
====  ==============================================  ========  ==============================================  ===========================

The six lead word registers of K4 were reviewed before their RTL in the same
way. Finding Z1, the width of the held entry count, applies only to ten
entries, which were not taken. Finding Z4, the rotation of the lead search
over a count that is not a power of two, is met by the RTL: the allocation
wraps from the sixth register to the first and the search for the oldest word
runs modulo six, and ``zero_queue_tb``'s random lead bursts, which wrap it,
check every word written against the stream sent. One finding stays open and
is listed in the following table.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
Z3    A lead word written in the cycle of its         minor     Open. No failing case has been written, and     none yet
      tributary's flush can outlive the flush in its            release 1.3 leaves the lead register's write
      lead register, read by the review from the                in the flush cycle as it was.
      RTL.
====  ==============================================  ========  ==============================================  ===========================

Four faults at the ports of release 1.3's RTL were found by simulation of
inputs that the documents allow. They are given in the following table.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
P1    A tributary on all 80 slots at Cm 15,200 loses  serious   A tributary's reads are held only during a      ``make cases``:
      client bytes continuously (``SLIPS`` about 0.7            recentre write. The recentre target is formed   ``fifo_full_tb`` full,
      a cycle): its reads were held in every cycle              from the read pointer one word on when a read   resync and recentre at
      in which one of its cells was checked, and its            of the tributary is granted in the check cycle  depths 2 to 4
      ring of four words has no reserve at that                 (specification, section 3.4).
      rate.
P2    Ten tributaries whose FIFOs ran dry refill      serious   A data word whose ring holds or awaits at most  ``make cases``:
      together after gap cells, every ring empty,               one word with too few bytes is an underrun,     ``fifo_refill_tb`` at
      and the writer waits up to 17 cycles for                  and the tributary stays dry until its ring has  depths 2 to 4
      bank reads, past its margin (2 to 62 slips).              claimed four words (specification, section
                                                                5.1).
P3    A core reset that cuts an APB write lets the    serious   The core reports its reset by a four-phase      ``make cases``:
      write land (the APB side raised its request               handshake, and takes no configuration request   ``cfg_cut_tb`` at
      before it saw the reset), and at ``apb_clk``              until the APB domain has acknowledged it        ``apb_clk`` 100, 71 and
      below about 71 MHz the ten-cycle status hold              (specification, section 7.2).                   40 MHz
      could be missed and the access hang.
P4    The queue drops of K4.                          serious   As K4.                                          as K4
====  ==============================================  ========  ==============================================  ===========================

The mends of P1 to P4 were reviewed before the closing run by a reviewer who
had no part in them and had the specification's sections and the change. The
finding is given in the following table.

====  ==============================================  ========  ==============================================  ===========================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ===========================
V1    At ``apb_clk`` 40 MHz a second core reset of 3  minor     ``STATUS[0]`` reads the pending core reset,     ``make cases``:
      cycles that starts while the first one's                  which stays up until its handshake ends,        ``reset_status_tb``, second
      acknowledge is still high raises no status                through a synchronizer of its own, in place     resets 0 to 79 cycles after
      until that acknowledge falls, and its level               of the reset level.                             the first status fell at
      is missed by the ``apb_clk`` synchronizer, so                                                             100, 71 and 40 MHz (34
      ``STATUS[0]`` reads 0 for about 3 ``apb_clk``                                                             failures before, none
      cycles while the core still takes no                                                                      after)
      configuration request.
====  ==============================================  ========  ==============================================  ===========================
