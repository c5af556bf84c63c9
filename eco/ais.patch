diff --git a/model/emux_model.py b/model/emux_model.py
index ad920f6..50e5134 100644
--- a/model/emux_model.py
+++ b/model/emux_model.py
@@ -374,14 +374,25 @@ def frame_words(mfas, omfi, slot_bytes, jc, psi):
     return words
 
 
+def ais_frame(words):
+    """ODU4-AIS: every byte 0xFF but bytes 0 to 13 of word (0, 0)."""
+    ones = bytes([0xFF]) * WORD_BYTES
+    return [words[0][:14] + ones[14:]] + [ones] * (len(words) - 1)
+
+
 class LaneMapper:
-    """One slice's lane, built a multiframe at a time from its active tributaries."""
+    """One slice's lane, built a multiframe at a time from its active tributaries.
+
+    force_ais maps an OMFI to the FORCE_AIS value sampled at that frame's
+    start; the frame is then sent as AIS, while the tributaries' bytes and Cm
+    advance underneath as for a normal frame.
+    """
 
     def __init__(self):
         self.position = {}
         self.underruns = 0
 
-    def multiframe(self, index, tributaries, mfas_start=None):
+    def multiframe(self, index, tributaries, mfas_start=None, force_ais=None):
         owner = slot_owner(tributaries)
         ports = {slot: owner[slot].port for slot in owner}
         psi = psi_bytes(ports)
@@ -402,7 +413,10 @@ class LaneMapper:
                 if tributary.last_slot == omfi + 1:
                     jc = jc_encode(tributary.cm.get(index + 1, 0))
             mfas = (mfas_start + omfi) % 256
-            frames.append((mfas, omfi, frame_words(mfas, omfi, slot_bytes, jc, psi)))
+            words = frame_words(mfas, omfi, slot_bytes, jc, psi)
+            if force_ais and force_ais.get(omfi, False):
+                words = ais_frame(words)
+            frames.append((mfas, omfi, words))
         return frames
 
     def _next(self, tributary):
diff --git a/model/test_emux_model.py b/model/test_emux_model.py
index eee30cd..d139731 100644
--- a/model/test_emux_model.py
+++ b/model/test_emux_model.py
@@ -334,3 +334,18 @@ def test_core_release_alone_and_held_by_apb_reset():
     assert m.core_release_edge(500, 100) == 502
     # minimum pulses from one source, apb_rst_n released 27 clk cycles later
     assert m.core_release_edge(3, 30) == 80
+
+
+def test_ais_frames_whole_and_payload_underneath():
+    a = m.Tributary(0, list(range(1, 9)), 7, {0: 15000, 1: 15000}, bytes(range(1, 256)) * 4000)
+    normal = m.LaneMapper().multiframe(0, [a])
+    forced = m.LaneMapper().multiframe(0, [a], force_ais={1: True, 2: True})
+    for omfi in (1, 2):
+        words = forced[omfi][2]
+        assert words[0][:14] == normal[omfi][2][0][:14]
+        assert words[0][6] == normal[omfi][0]
+        assert words[0][14:] == b"\xff\xff"
+        assert all(word == b"\xff" * 16 for word in words[1:])
+    assert forced[0] == normal[0]
+    assert forced[3] == normal[3]
+    assert forced[79] == normal[79]
diff --git a/rtl/emux_cfgx.sv b/rtl/emux_cfgx.sv
index 79637b0..8ba43d9 100644
--- a/rtl/emux_cfgx.sv
+++ b/rtl/emux_cfgx.sv
@@ -45,7 +45,7 @@ module emux_cfgx (
         address_mapped = (top_word <= 6'h04) | ((top_word >= 6'h08) & (top_word <= 6'h10));
       4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB:
         address_mapped = ((slice_word[6:4] <= 3'd3) & (slice_word[3:0] <= 4'd9)) |
-                         (slice_word[6:3] == 4'b1000);
+                         (slice_word[6:3] == 4'b1000) | (slice_word == 7'h48);
       default:
         address_mapped = 1'b0;
     endcase
diff --git a/rtl/emux_slice.sv b/rtl/emux_slice.sv
index b8c36d3..b30256b 100644
--- a/rtl/emux_slice.sv
+++ b/rtl/emux_slice.sv
@@ -69,6 +69,9 @@ module emux_slice #(
   logic             count_slip;
   logic             count_cells;
 
+  logic             force_ais;
+  logic             ais_active;
+
   slice_regs u_regs (
     .clk                 (clk),
     .rst_n               (rst_n),
@@ -99,7 +102,9 @@ module emux_slice #(
     .count_recentre      (count_recentre),
     .count_underruns     (count_underruns),
     .count_slip          (count_slip),
-    .count_cells         (count_cells)
+    .count_cells         (count_cells),
+    .force_ais           (force_ais),
+    .ais_active          (ais_active)
   );
 
   // ---------------------------------------------------------------------------
@@ -379,6 +384,8 @@ module emux_slice #(
     .flush_request   (flush_request),
     .frame_started   (frame_started),
     .count_slip      (count_slip),
+    .force_ais       (force_ais),
+    .ais_active      (ais_active),
     .out_data        (out_data),
     .out_valid       (out_valid),
     .out_fs          (out_fs),
diff --git a/rtl/slice_out.sv b/rtl/slice_out.sv
index d83ea40..293a7dc 100644
--- a/rtl/slice_out.sv
+++ b/rtl/slice_out.sv
@@ -32,6 +32,9 @@ module slice_out (
   output logic                 frame_started,
   output logic                 count_slip,
 
+  input  logic                 force_ais,
+  output logic                 ais_active,
+
   output logic [127:0]         out_data,
   output logic                 out_valid,
   output logic                 out_fs,
@@ -95,6 +98,19 @@ module slice_out (
       frame_started <= 1'b1;
   end
 
+  // ---------------------------------------------------------------------------
+  // Maintenance signal
+  // ---------------------------------------------------------------------------
+
+  // Taken with the frame's first word, so that each frame leaves whole AIS or
+  // whole normal.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      ais_active <= 1'b0;
+    else if (word_q & fs_q)
+      ais_active <= force_ais;
+  end
+
   // ---------------------------------------------------------------------------
   // Justification control and PSI
   // ---------------------------------------------------------------------------
@@ -187,6 +203,7 @@ module slice_out (
   logic [7:0]   jc2;
   logic [127:0] overhead_word;
   logic [127:0] word_data;
+  logic [127:0] ais_mask;
 
   always_comb begin
     jc1 = asm_cm[13:6];
@@ -211,6 +228,14 @@ module slice_out (
       word_data = {64'd0, asm_payload[63:0]};
     else
       word_data = asm_payload;
+
+    // AIS keeps bytes 0 to 13 of word (0, 0) for the framer's overhead
+    if (!ais_active)
+      ais_mask = '0;
+    else if (asm_overhead && asm_row == 2'd0)
+      ais_mask = {16'hffff, 112'd0};
+    else
+      ais_mask = '1;
   end
 
   always_ff @(posedge clk) begin
@@ -226,6 +251,6 @@ module slice_out (
   end
 
   always_ff @(posedge clk)
-    out_data <= word_data;
+    out_data <= word_data | ais_mask;
 
 endmodule
diff --git a/rtl/slice_regs.sv b/rtl/slice_regs.sv
index 3014ac0..84689f9 100644
--- a/rtl/slice_regs.sv
+++ b/rtl/slice_regs.sv
@@ -37,7 +37,10 @@ module slice_regs (
   input  logic             count_recentre,
   input  logic [3:0]       count_underruns,
   input  logic             count_slip,
-  input  logic             count_cells
+  input  logic             count_cells,
+
+  output logic             force_ais,
+  input  logic             ais_active
 );
 
   localparam int TRIBS = 10;
@@ -222,6 +225,17 @@ module slice_regs (
   assign next_base = shadow_base;
   assign next_cm   = shadow_cm;
 
+  // ---------------------------------------------------------------------------
+  // Maintenance signal
+  // ---------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      force_ais <= 1'b0;
+    else if (write && address == 7'h48)
+      force_ais <= wdata[0];
+  end
+
   // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
@@ -311,6 +325,7 @@ module slice_regs (
           4'h5:    read_data = underruns;
           4'h6:    read_data = slips;
           4'h7:    read_data = cells;
+          4'h8:    read_data = {23'd0, ais_active, 7'd0, force_ais};
           default: read_data = '0;
         endcase
       default: read_data = '0;
diff --git a/tb/emux_tb.sv b/tb/emux_tb.sv
index ef80027..f2c7123 100644
--- a/tb/emux_tb.sv
+++ b/tb/emux_tb.sv
@@ -1277,8 +1277,10 @@ module emux_tb;
     if (!odu_valid[lane])
       return;
     ln_valid[lane]++;
-    if (odu_fs[lane])
+    if (odu_fs[lane]) begin
+      ais_frame_start(lane, odu_mfs[lane], word);
       lane_frame_start(lane, odu_mfs[lane], ring_index);
+    end
     if (!ln_live[lane])
       fail($sformatf("lane %0d valid before the first frame", lane));
     if (ln_word[lane] >= FRAME_WORDS)
@@ -1286,7 +1288,9 @@ module emux_tb;
     if (cyc - ln_fs_cycle[lane] >= fw_cadence)
       fail($sformatf("lane %0d word %0d comes %0d cycles after the frame start",
                      lane, ln_word[lane], cyc - ln_fs_cycle[lane]));
-    if (ln_col[lane] == 0) begin
+    if (ais_lane(lane)) begin
+      ais_lane_word(lane, word);
+    end else if (ln_col[lane] == 0) begin
       lane_overhead(lane, word);
     end else if (ck_idle[lane]) begin
       if (word !== 128'd0)
@@ -1336,6 +1340,136 @@ module emux_tb;
       lane_sample(lane, ring_index);
   endtask
 
+  // ----------------------------------------------------------------------------
+  // ODU4-AIS at the lanes
+  // ----------------------------------------------------------------------------
+
+  // MAINT writes of each slice in flight, oldest first, each with the first
+  // and last cycle in which its request can be at the slice pins
+  localparam int AIS_QUEUE = 8;
+
+  bit     ais_force       [4];
+  bit     ais_written     [4];
+  bit     ais_on          [4];
+  bit     ais_jc_hidden   [4];
+  int     ais_head        [4];
+  int     ais_tail        [4];
+  bit     ais_value       [4][AIS_QUEUE];
+  longint ais_from        [4][AIS_QUEUE];
+  longint ais_to          [4][AIS_QUEUE];
+  longint ais_frame_index [4];
+  longint ais_first_frame [4];
+  longint ais_last_frame  [4];
+  longint ais_frames      [4];
+  longint ais_words       [4];
+  longint ais_free        [4];
+  longint ais_pin_start;
+
+  task automatic ais_reset_lanes();
+    for (int lane = 0; lane < 4; lane++) begin
+      ais_force[lane]       = 1'b0;
+      ais_written[lane]     = 1'b0;
+      ais_on[lane]          = 1'b0;
+      ais_jc_hidden[lane]   = 1'b0;
+      ais_head[lane]        = 0;
+      ais_tail[lane]        = 0;
+      ais_frame_index[lane] = -1;
+      ais_first_frame[lane] = -1;
+      ais_last_frame[lane]  = -1;
+      ais_frames[lane]      = 0;
+      for (int index = 0; index < AIS_QUEUE; index++) begin
+        ais_value[lane][index] = 1'b0;
+        ais_from[lane][index]  = 0;
+        ais_to[lane][index]    = 0;
+      end
+    end
+  endtask
+
+  initial begin
+    ais_pin_start = -100;
+    for (int lane = 0; lane < 4; lane++) begin
+      ais_words[lane] = 0;
+      ais_free[lane]  = 0;
+    end
+    ais_reset_lanes();
+  end
+
+  always @(frame_begun)
+    ais_pin_start = cyc;
+
+  function automatic bit ais_lane(input int lane);
+    return ais_on[lane];
+  endfunction
+
+  // A frame follows every MAINT write whose request reached the slice at
+  // least one cycle before the frame's tim_fs. A write whose window holds
+  // that cycle may go either way, and word (0, 0) shows which way it went:
+  // byte 14 is 0xFF under AIS and JC4 (0x00) otherwise.
+  task automatic ais_frame_start(input int lane, input bit mfs, input logic [127:0] word);
+    longint start;
+    int     head;
+    bit     was_on;
+    if (mfs && ais_jc_hidden[lane]) begin
+      if (ln_data_check[lane])
+        $display("NOTE lane %0d: AIS hid a JC of the last multiframe, its data is no longer compared", lane);
+      ln_data_check[lane] = 1'b0;
+      ais_jc_hidden[lane] = 1'b0;
+    end
+
+    start  = cyc - LATENCY + 3;
+    was_on = ais_on[lane];
+    while (ais_head[lane] != ais_tail[lane] && ais_to[lane][ais_head[lane] % AIS_QUEUE] < start) begin
+      ais_force[lane] = ais_value[lane][ais_head[lane] % AIS_QUEUE];
+      ais_head[lane]++;
+    end
+    head = ais_head[lane] % AIS_QUEUE;
+    if (ais_head[lane] != ais_tail[lane] && ais_from[lane][head] < start &&
+        ais_value[lane][head] != ais_force[lane]) begin
+      ais_free[lane]++;
+      if ((word[119:112] === 8'hFF) == ais_value[lane][head]) begin
+        ais_force[lane] = ais_value[lane][head];
+        ais_head[lane]++;
+      end
+    end
+
+    ais_on[lane] = ais_force[lane];
+    ais_frame_index[lane]++;
+    if (ais_on[lane]) begin
+      ais_frames[lane]++;
+      if (!was_on)
+        ais_first_frame[lane] = ais_frame_index[lane];
+      ais_last_frame[lane] = ais_frame_index[lane];
+    end
+  endtask
+
+  // Every byte is 0xFF except bytes 0 to 13 of word (0, 0). The slice runs
+  // on underneath, so the mirror takes the frame's payload bytes unseen, and
+  // a JC that AIS hides leaves the next multiframe's Cm unknown.
+  task automatic ais_lane_word(input int lane, input logic [127:0] word);
+    logic [127:0] want;
+    bit           keep;
+    want = AIS_WORD;
+    if (ln_col[lane] == 0 && ln_row[lane] == 0) begin
+      want        = AIS_HEAD_MASK;
+      want[55:48] = 8'(ln_mfas[lane]);
+    end
+    if (word !== want)
+      fail($sformatf("lane %0d AIS word %0d in frame MFAS %0d is %032h, expected %032h",
+                     lane, ln_word[lane], ln_mfas[lane], word, want));
+    ais_words[lane]++;
+
+    if (ln_col[lane] == 0) begin
+      if (ln_row[lane] < 3 && ck_jc_owner[lane][ln_omfi[lane] + 1] != NONE)
+        ais_jc_hidden[lane] = 1'b1;
+    end else if (!ck_idle[lane]) begin
+      keep = ln_data_check[lane];
+      ln_data_check[lane] = 1'b0;
+      for (int index = 0; index < ((ln_col[lane] == ROW_WORDS - 1) ? 8 : 16); index++)
+        lane_payload_byte(lane, 8'h00);
+      ln_data_check[lane] = keep;
+    end
+  endtask
+
   // ----------------------------------------------------------------------------
   // Per-cycle bench work
   // ----------------------------------------------------------------------------
@@ -3345,7 +3479,7 @@ module emux_tb;
     apb_expect_error(1'b1, slice_reg(1, 'h03C));
     apb_expect_error(1'b0, slice_reg(2, 'h068));
     apb_expect_error(1'b0, slice_reg(3, 'h0E8));
-    apb_expect_error(1'b1, slice_reg(3, 'h120));
+    apb_expect_error(1'b1, slice_reg(3, 'h124));
     apb_expect_error(1'b0, 12'hC00);
     apb_expect_error(1'b0, 12'hFFC);
 
@@ -3672,6 +3806,610 @@ module emux_tb;
     finish_traffic_run();
   endtask
 
+  // ----------------------------------------------------------------------------
+  // MAINT accesses
+  // ----------------------------------------------------------------------------
+
+  task automatic ais_push(input int slice, input bit value, input longint from, input longint to);
+    if (ais_tail[slice] - ais_head[slice] >= AIS_QUEUE)
+      fail("bench MAINT write queue full");
+    ais_value[slice][ais_tail[slice] % AIS_QUEUE] = value;
+    ais_from[slice][ais_tail[slice] % AIS_QUEUE]  = from;
+    ais_to[slice][ais_tail[slice] % AIS_QUEUE]    = to;
+    ais_tail[slice]++;
+    ais_written[slice] = value;
+  endtask
+
+  // The write is queued before it is posted, because a frame can start at
+  // the lanes while it is in flight.
+  localparam longint AIS_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  task automatic maint_write(input int slice, input logic [31:0] data);
+    int index;
+    index = ais_tail[slice] % AIS_QUEUE;
+    ais_push(slice, data[MAINT_FORCE_AIS], cyc, AIS_OPEN);
+    apb_write(slice_reg(slice, SLICE_MAINT), data);
+    ais_to[slice][index] = cyc;
+  endtask
+
+  // AIS_ACTIVE changes right after tim_fs at the slice, LATENCY - 3 cycles
+  // ahead of the lanes, so a read is compared once the lanes have shown
+  // every frame that started before it completed. With a frame start during
+  // the read, AIS_ACTIVE may also hold the state from before it.
+  task automatic maint_expect(input int slice, input logic [31:0] want);
+    logic [31:0] value;
+    longint      frames;
+    bit          was_on;
+    while (cyc - ais_pin_start < LATENCY + 2)
+      @(negedge clk);
+    frames = fw_frames;
+    was_on = ais_on[slice];
+    apb_read(slice_reg(slice, SLICE_MAINT), value);
+    wait_cycles(LATENCY + 2);
+    if (value !== want &&
+        !(fw_frames != frames && value === {want[31:9], was_on, want[7:0]}))
+      fail($sformatf("MAINT of slice %0d reads 0x%08h, expected 0x%08h", slice, value, want));
+    if (fw_frames == frames && value[MAINT_AIS_ACTIVE] !== ais_on[slice])
+      fail($sformatf("AIS_ACTIVE of slice %0d reads %0d while its lane shows %0d",
+                     slice, value[MAINT_AIS_ACTIVE], ais_on[slice]));
+  endtask
+
+  task automatic maint_expect_all(input logic [31:0] want [4]);
+    for (int s = 0; s < 4; s++)
+      maint_expect(s, want[s]);
+  endtask
+
+  // An unmapped word must answer pslverr, and a write of ones to it must
+  // reach no register.
+  task automatic expect_unmapped(input int slice, input int word);
+    logic [31:0] data;
+    bit          error;
+    apb_access(1'b1, slice_reg(slice, 4 * word), 32'hFFFF_FFFF, data, error);
+    if (!error)
+      fail($sformatf("write to word 0x%02h of slice %0d completed without pslverr", word, slice));
+    apb_access(1'b0, slice_reg(slice, 4 * word), 32'd0, data, error);
+    if (!error || data !== 32'd0)
+      fail($sformatf("read of word 0x%02h of slice %0d: pslverr %0d, data 0x%08h",
+                     word, slice, error, data));
+  endtask
+
+  task automatic maint_decode();
+    logic [31:0] data;
+    bit          error;
+    for (int word = 'h49; word < SLICE_WORDS; word++)
+      expect_unmapped(0, word);
+    for (int s = 1; s < 4; s++) begin
+      expect_unmapped(s, 'h49);
+      expect_unmapped(s, 'h4C);
+      expect_unmapped(s, 'h50);
+      expect_unmapped(s, 'h7F);
+    end
+    apb_access(1'b1, slice_reg(2, SLICE_MAINT) + 12'd1, 32'hFFFF_FFFF, data, error);
+    if (!error)
+      fail("write to MAINT off its word boundary completed without pslverr");
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // MAINT write against a frame start
+  // ----------------------------------------------------------------------------
+
+  // The bench cannot see cfg_req, so it places the request from the APB
+  // clock. The write's setup phase starts at an apb_clk falling edge, the
+  // request is raised at the third rising edge after it, and the slice sees
+  // it in cfg_req XFER_CYCLES cycles after the core cycle that holds that
+  // edge (two synchronizer stages, capture, send, station). A pulse driven in
+  // cycle p gives tim_fs at the slice pins in cycle p + 3. Edges within 20 ps
+  // of a clk rising edge are avoided, because their order is a race.
+  localparam int XFER_CYCLES    = 5;
+  localparam int PULSE_TO_SLICE = 3;
+
+  // The time goes through a real variable, because one simulator takes the
+  // cast of $realtime in an expression as a cast of $time.
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic longint clk_ps();
+    return longint'(period_ns * 1000.0);
+  endfunction
+
+  function automatic longint apb_ps();
+    return longint'(apb_period_ns * 1000.0);
+  endfunction
+
+  function automatic longint cycle_at(input longint time_ps);
+    return (time_ps - clk_ps() / 2) / clk_ps() + 1;
+  endfunction
+
+  function automatic bit near_clock_edge(input longint time_ps);
+    longint phase;
+    phase = (time_ps - clk_ps() / 2) % clk_ps();
+    return phase < 20 || phase > clk_ps() - 20;
+  endfunction
+
+  // The request is at the slice lead cycles before the next frame's tim_fs
+  // (0: in the same cycle). The line is moved so that the frame starts at the
+  // pulse, which must be accepted early or on time.
+  task automatic maint_write_at_frame(input int slice, input bit value, input int lead,
+                                      output longint pulse);
+    longint first_ps;
+    longint setup_ps;
+    longint raised_ps;
+    longint request;
+    longint earliest;
+    longint latest;
+    bit     found;
+    found = 1'b0;
+    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
+      wait_cycles(200);
+      earliest = (fw_expected - 256 * fw_window + 255) / 256;
+      latest   = (fw_expected + 255) / 256;
+      @(negedge apb_clk);
+      first_ps = now_ps();
+      for (int j = 2; j < 150 && !found; j++) begin
+        setup_ps  = first_ps + j * apb_ps();
+        raised_ps = setup_ps + apb_ps() / 2 + 2 * apb_ps();
+        request   = cycle_at(raised_ps) + XFER_CYCLES;
+        pulse     = request + lead - PULSE_TO_SLICE;
+        found     = !near_clock_edge(setup_ps) && !near_clock_edge(raised_ps) &&
+                    pulse >= earliest && pulse <= latest;
+      end
+      if (!found)
+        wait_frame(fw_frames + 1);
+    end
+    if (!found)
+      fail("no APB edge places the MAINT write at a frame start");
+
+    line_next = pulse * 65536;
+    while (now_ps() < setup_ps - apb_ps())
+      @(negedge apb_clk);
+    #1;
+    ais_push(slice, value, request, request);
+    apb_write(slice_reg(slice, SLICE_MAINT), {31'd0, value});
+    if (apb_setup_cycle != cycle_at(setup_ps))
+      fail("MAINT write not set up at its planned APB edge");
+  endtask
+
+  // One write at a frame start, then the frame it meets and the next one
+  task automatic ais_meet(input int slice, input bit value, input int lead);
+    longint pulse;
+    bit     first;
+    maint_write_at_frame(slice, value, lead, pulse);
+    wait_until(pulse + LATENCY + 1);
+    if (ln_fs_cycle[slice] != pulse + LATENCY)
+      fail($sformatf("frame moved for the MAINT write starts at the lane in %0d, planned %0d",
+                     ln_fs_cycle[slice], pulse + LATENCY));
+    first = ais_on[slice];
+    expect_equal($sformatf("AIS on lane %0d in the frame whose tim_fs meets a write of %0d, %0d cycles after it",
+                           slice, value, lead),
+                 first, (lead > 0) ? value : !value);
+    wait_frame(fw_frames + 1);
+    wait_cycles(LATENCY + 1);
+    expect_equal($sformatf("AIS on lane %0d in the frame after", slice), ais_on[slice], value);
+    $display("NOTE ais: request %0d cycle(s) before tim_fs, FORCE_AIS = %0d: the frame it meets is %s",
+             lead, value, first ? "AIS" : "normal");
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // ais: ODU4-AIS on the lanes in traffic
+  // ----------------------------------------------------------------------------
+
+  task automatic ais_mid_frame(input longint frame);
+    wait_frame(frame + 1);
+    wait_cycles(300);
+  endtask
+
+  task automatic expect_ais_frames(input int lane, input longint first, input longint last,
+                                   input longint count);
+    expect_equal($sformatf("lane %0d first AIS frame", lane), ais_first_frame[lane], first);
+    expect_equal($sformatf("lane %0d last AIS frame", lane), ais_last_frame[lane], last);
+    expect_equal($sformatf("lane %0d AIS frames", lane), ais_frames[lane], count);
+  endtask
+
+  task automatic run_ais();
+    longint      data_cycle;
+    logic [31:0] zeros [4];
+    watchdog_cycles = 60000;
+    zeros = '{32'd0, 32'd0, 32'd0, 32'd0};
+
+    // Each lane's JC frames (OMFI one below a tributary's highest slot) lie
+    // outside its planned AIS frames, so the Cm of every tributary is seen.
+    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 24);
+    add_trib(0, 1, slot_range(9, 8, 1), RATE_ODU2E, 24);
+    add_trib(0, 2, slot_range(17, 16, 1), 14500 * 1024 + 300, 48);
+    for (int t = 0; t < 4; t++)
+      add_trib(1, t, slot_range(8 * t + 1, 8, 1), (t % 2 == 1) ? RATE_ODU2E : RATE_ODU2, 24);
+    add_trib(2, 0, slot_range(41, 8, 1), RATE_ODU2, 24);
+    add_trib(2, 1, slot_range(49, 16, 1), 14000 * 1024 + 700, 48);
+    add_trib(3, 0, slot_range(1, 24, 1), 15000 * 1024 + 100, 72);
+    add_trib(3, 1, slot_range(65, 8, 1), RATE_ODU2E, 24);
+    for (int s = 0; s < 4; s++)
+      configure_slice(s, 1'b0);
+    write_all_flows();
+    maint_expect_all(zeros);
+
+    // Data from the first frame on every lane, as in the workload
+    for (int s = 0; s < 4; s++)
+      for (int t = 0; t < 10; t++)
+        if (sh_enable[s][t])
+          repeat (2)
+            push_trib_cell(s, t, 1'b0);
+    wait_queues();
+    data_cycle = cyc + 800;
+    burst_hold = 12;
+    pace_all(data_cycle);
+    for (int s = 0; s < 4; s++)
+      apply_again(s);
+    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);
+
+    // Lane 1 in AIS for frames 3 to 6, so that frame 7 carries the JC of
+    // tributary 0 and the MSI of TS6. Reserved bits are written as ones.
+    ais_mid_frame(2);
+    maint_write(1, 32'hFFFF_FFFF);
+    maint_expect(1, 32'h0000_0001);
+    apb_expect(slice_reg(1, SLICE_APPLY), 32'd0);
+    ais_mid_frame(3);
+    maint_expect_all('{32'd0, 32'h0000_0101, 32'd0, 32'd0});
+    ais_mid_frame(6);
+    maint_write(1, 32'hFFFF_FEFE);
+    maint_expect(1, 32'h0000_0100);
+    ais_mid_frame(7);
+    maint_expect(1, 32'd0);
+    expect_ais_frames(1, 3, 6, 4);
+    $display("NOTE ais: lane 1 sent frames 3 to 6 as AIS, frame 7 with its JC and MSI");
+
+    // Set and cleared between two frame starts: no AIS frame
+    ais_mid_frame(8);
+    maint_write(2, 32'd1);
+    maint_expect(2, 32'h0000_0001);
+    maint_write(2, 32'd0);
+    ais_mid_frame(9);
+    maint_expect(2, 32'd0);
+    expect_equal("lane 2 AIS frames after a set and clear within one frame", ais_frames[2], 0);
+
+    // APPLY alone leaves MAINT, and APPLY then MAINT back to back each act
+    // on their own. The applies stay pending, since no multiframe boundary
+    // comes before the end of the run.
+    apb_write(slice_reg(2, SLICE_APPLY), 32'd1);
+    maint_expect(2, 32'd0);
+    ais_mid_frame(10);
+    apb_write(slice_reg(3, SLICE_APPLY), 32'd1);
+    maint_write(3, 32'd1);
+    apb_expect(slice_reg(3, SLICE_APPLY), 32'd1);
+    maint_expect(3, 32'h0000_0001);
+    ais_mid_frame(12);
+    maint_expect(3, 32'h0000_0101);
+    maint_write(3, 32'd0);
+    ais_mid_frame(13);
+    expect_ais_frames(3, 11, 12, 2);
+    expect_equal("lane 2 AIS frames after APPLY", ais_frames[2], 0);
+
+    // Address decode of the slices' ranges
+    maint_decode();
+    maint_expect_all(zeros);
+
+    // Writes that meet a frame start on lane 0, one cycle early or in the
+    // same cycle as tim_fs
+    ais_meet(0, 1'b1, 1);
+    ais_meet(0, 1'b0, 0);
+    ais_meet(0, 1'b1, 0);
+    ais_meet(0, 1'b0, 1);
+    if (ais_free[0] != 0)
+      fail("a MAINT write at a frame start was left to the lane to decide");
+
+    // All four lanes for one frame
+    wait_cycles(300);
+    for (int s = 0; s < 4; s++)
+      maint_write(s, 32'd1);
+    wait_frame(fw_frames + 1);
+    wait_cycles(300);
+    for (int s = 0; s < 4; s++)
+      maint_write(s, 32'd0);
+    wait_frame(fw_frames + 2);
+    for (int lane = 0; lane < 4; lane++)
+      expect_equal($sformatf("lane %0d last AIS frame", lane), ais_last_frame[lane],
+                   ais_frame_index[lane] - 1);
+    maint_expect_all(zeros);
+
+    finish_traffic_run();
+    for (int lane = 0; lane < 4; lane++)
+      $display("NOTE ais: lane %0d sent %0d AIS frames, %0d AIS words compared", lane,
+               ais_frames[lane], ais_words[lane]);
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // ais_reset: AIS from the first frame, under both resets and a resync
+  // ----------------------------------------------------------------------------
+
+  task automatic ais_core_reset();
+    logic [31:0] value;
+    bit          error;
+    longint      release_cycle;
+    rst_n             = 1'b0;
+    mirror_off        = 1'b1;
+    fw_hold           = 1'b1;
+    line_on           = 1'b0;
+    lane_ignore_until = cyc + 12;
+    wait_cycles(12);
+    lane_reset();
+    ais_reset_lanes();
+    wait_cycles(50);
+    apb_expect(REG_STATUS, 32'd1);
+    apb_expect_error(1'b0, slice_reg(0, SLICE_MAINT));
+    for (int s = 0; s < 4; s++)
+      for (int t = 0; t < 10; t++)
+        pace_on[s][t] = 1'b0;
+    for (int index = 0; index < 5; index++)
+      queue_head[index] = queue_tail[index];
+    wait_cycles(4);
+
+    // A write of FORCE_AIS = 1 in the first cycle after the release
+    reset_bench_state();
+    mirror_off      = 1'b1;
+    release_cycle   = cyc + 5;
+    core_release_at = release_cycle;
+    mirror_on_at    = release_cycle + 4;
+    wait_until(release_cycle);
+    apb_access(1'b1, slice_reg(3, SLICE_MAINT), 32'd1, value, error);
+    if (error) begin
+      $display("NOTE ais_reset: the MAINT write in the first cycle after the core reset got pslverr");
+    end else begin
+      ais_push(3, 1'b1, apb_setup_cycle, cyc);
+      $display("NOTE ais_reset: the MAINT write in the first cycle after the core reset completed");
+    end
+    wait_core_ready();
+    maint_expect_all('{32'd0, 32'd0, 32'd0, {31'd0, ais_written[3]}});
+  endtask
+
+  // Three stray pulses in the frame: the third resynchronizes
+  task automatic ais_resync();
+    longint anchor;
+    anchor = cyc;
+    line_add_pulse(anchor + 200);
+    line_add_pulse(anchor + 400);
+    line_add_pulse(anchor + 600);
+    line_start(anchor + 600 + 1168, LINE_NOMINAL);
+    for (int s = 0; s < 4; s++)
+      exp_slips[s]++;
+    wait_until(anchor + 600 + LATENCY + 2);
+    if (exp_resyncs != 1)
+      fail("bench resynchronization not as planned");
+  endtask
+
+  task automatic run_ais_reset();
+    longint data_cycle;
+    longint lane3_frames;
+    watchdog_cycles = 60000;
+
+    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 24);
+    add_trib(1, 0, slot_range(9, 8, 1), RATE_ODU2E, 24);
+    add_trib(2, 0, slot_range(41, 8, 1), RATE_ODU2, 24);
+    for (int s = 0; s < 3; s++)
+      configure_slice(s, 1'b0);
+    write_all_flows();
+    for (int s = 0; s < 3; s++)
+      repeat (2)
+        push_trib_cell(s, 0, 1'b0);
+    wait_queues();
+    data_cycle = cyc + 2500;
+    burst_hold = 12;
+    pace_all(data_cycle);
+    apply_again(0);
+    apply_again(1);
+
+    // Before the first frame pulse: APPLY and MAINT back to back on slice 2,
+    // MAINT alone on the idle slice 3. AIS_ACTIVE stays 0 while no frame runs.
+    apb_write(slice_reg(2, SLICE_APPLY), 32'd1);
+    maint_write(2, 32'd1);
+    wait_apply(2);
+    apply_twice[2] = 1'b1;
+    for (int t = 0; t < 10; t++)
+      mr_known[2][t] = 1'b0;
+    maint_write(3, 32'd1);
+    maint_expect_all('{32'd0, 32'd0, 32'h0000_0001, 32'h0000_0001});
+    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);
+    ais_mid_frame(1);
+    maint_expect_all('{32'd0, 32'd0, 32'h0000_0101, 32'h0000_0101});
+    maint_write(2, 32'd0);
+    ais_mid_frame(2);
+    expect_ais_frames(2, 0, 1, 2);
+    expect_equal("lane 3 first AIS frame", ais_first_frame[3], 0);
+
+    // APB reset alone while lane 1 is in AIS: AIS goes on, and a read in the
+    // first cycle after the reset sees it
+    ais_mid_frame(3);
+    maint_write(1, 32'd1);
+    ais_mid_frame(4);
+    apb_reset_pulse();
+    maint_expect(1, 32'h0000_0101);
+    maint_expect_all('{32'd0, 32'h0000_0101, 32'd0, 32'h0000_0101});
+    ais_mid_frame(5);
+    maint_write(1, 32'd0);
+    ais_mid_frame(6);
+    expect_ais_frames(1, 4, 5, 2);
+    lane3_frames = ais_frames[3];
+    if (lane3_frames < 7)
+      fail($sformatf("lane 3 sent %0d AIS frames before the core reset", lane3_frames));
+
+    // Core reset while lanes 0 and 3 are in AIS
+    maint_write(0, 32'd1);
+    ais_mid_frame(7);
+    maint_expect(0, 32'h0000_0101);
+    ais_core_reset();
+
+    // After the reset every lane is normal until MAINT is written again
+    add_trib(0, 0, slot_range(1, 8, 1), RATE_ODU2, 128);
+    configure_slice(0, 1'b1);
+    start_frames(LINE_NOMINAL);
+    wait_frame(1);
+    pace(0, 0, real'(cyc + 10));
+    ais_mid_frame(1);
+    for (int lane = 0; lane < 3; lane++)
+      expect_equal($sformatf("lane %0d AIS frames after the core reset", lane), ais_frames[lane], 0);
+    maint_write(0, 32'd1);
+    if (!ais_written[3])
+      maint_write(3, 32'd1);
+
+    // Across a resynchronization: the cut frame and the new frame 0 are AIS
+    ais_mid_frame(2);
+    ais_resync();
+    if (!ais_on[0] || !ais_on[3] || ln_mfas[0] != 0)
+      fail("lanes 0 and 3 not in AIS in the frame after the resynchronization");
+    maint_expect(0, 32'h0000_0101);
+    maint_write(0, 32'd0);
+    wait_frame(fw_frames + 1);
+    wait_cycles(300);
+    maint_write(3, 32'd0);
+    wait_frame(fw_frames + 1);
+    wait_cycles(LATENCY + 1);
+    if (ais_on[0] || ais_on[3])
+      fail("AIS still on after FORCE_AIS was cleared across the resynchronization");
+    maint_expect_all('{32'd0, 32'd0, 32'd0, 32'd0});
+    $display("NOTE ais_reset: lane 0 sent %0d AIS frames across the resynchronization", ais_frames[0]);
+
+    stop_traffic();
+    check_every_counter();
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // chase_all: the reads at the write pointer of equal_rates on every slice
+  // ----------------------------------------------------------------------------
+
+  // The plan of chase_gaps without its backlog. Behind the backlog's cells
+  // the refill of a tributary outside it came too late on other slices, and
+  // its lane underran.
+  task automatic chase_plan(input int slice);
+    int     step    [10];
+    int     absent  [10];
+    bit     renewed [10];
+    longint ahead;
+    longint written;
+    int     action;
+    int     partner;
+    int     gap;
+    int     sid;
+    bit     busy;
+
+    burst_hold = 1;
+    for (int t = 0; t < 10; t++) begin
+      pace_on[slice][t] = 1'b0;
+      step[t]    = 0;
+      absent[t]  = 0;
+      renewed[t] = 1'b0;
+    end
+
+    // Plans, each tributary at its own place in the common one
+    busy = 1'b1;
+    while (busy) begin
+      @(negedge clk);
+      busy = 1'b0;
+      for (int t = 0; t < 10; t++) begin
+        // The stale words of a recentre are modelled, so its stream stays checked
+        if (renewed[t])
+          sid_unchecked[sh_sid[slice][t]] = 1'b0;
+        written = longint'(pace_n[slice][t] - absent[t]) * PAYLOAD_BYTES;
+        ahead   = written + tk_stale[slice][t] - tk_bytes[slice][t];
+        action  = (step[t] < CHASE_STEPS) ? CHASE_PLAN[(step[t] + 3 * t) % CHASE_STEPS] : 0;
+        if (step[t] < CHASE_STEPS)
+          busy = 1'b1;
+        if (action >= 0 && ahead < CHASE_BYTES) begin
+          skip_trib_cells(slice, t, action);
+          push_trib_cell(slice, t, 1'b0);
+          step[t]++;
+        end else if (action < 0 && ahead < CHASE_STARVED) begin
+          // The partner's gap leaves a lead word and a four-word cell where
+          // it can, and the spaced form puts one more cell before the recentre.
+          partner = chase_partner(t);
+          gap = ((longint'(pace_n[slice][partner] - absent[partner]) * PAYLOAD_BYTES) % 16 == 8) ? 2 : 1;
+          skip_trib_cells(slice, partner, gap);
+          push_trib_cell(slice, partner, 1'b0);
+          if (action == RECENTRE_SPACED)
+            push_trib_cell(slice, partner, 1'b0);
+
+          // The lane reads half the region of stale words where the cells
+          // written so far end, then the residue and the new cell.
+          sid = sh_sid[slice][t];
+          tk_stale_at[slice][t] = written / 16 * 16;
+          tk_stale[slice][t]    = 32 * sh_size[slice][t];
+          for (int k = 0; k <= GAP_FILL_LIMIT; k++)
+            mark[sid][pace_n[slice][t] + k] = MARK_ABSENT;
+          skip_trib_cells(slice, t, GAP_FILL_LIMIT + 1);
+          absent[t] += GAP_FILL_LIMIT + 1;
+          push_trib_cell(slice, t, 1'b0);
+          renewed[t] = 1'b1;
+          step[t]++;
+        end
+      end
+    end
+    while (queue_count(slice) != 0)
+      @(negedge clk);
+    for (int t = 0; t < 10; t++)
+      if (renewed[t])
+        sid_unchecked[sh_sid[slice][t]] = 1'b0;
+
+    // Back to half a region, one cell of each tributary in turn
+    busy = 1'b1;
+    while (busy) begin
+      busy = 1'b0;
+      for (int t = 0; t < 10; t++) begin
+        ahead = longint'(pace_n[slice][t] - absent[t]) * PAYLOAD_BYTES + tk_stale[slice][t] - tk_bytes[slice][t];
+        if (ahead < 32 * sh_size[slice][t]) begin
+          push_trib_cell(slice, t, 1'b0);
+          busy = 1'b1;
+        end
+      end
+    end
+    for (int t = 0; t < 10; t++)
+      pace(slice, t, real'(cyc) + pace_interval[slice][t] * real'(1 - pace_n[slice][t]));
+  endtask
+
+  // Tributaries 3 and 7 share the first two scatter windows with tributaries
+  // 1 and 5, so that each place before a window's ninth slot belongs to the
+  // ninth slot's owner or to the tributary two below it.
+  task automatic run_chase_all();
+    longint data_cycle;
+    int     first_slot;
+    watchdog_cycles = 80000;
+
+    for (int s = 0; s < 4; s++) begin
+      add_trib(s, 3, slot_range(1, 4, 1) | slot_range(9, 4, 1), RATE_ODU2, 24);
+      add_trib(s, 1, slot_range(5, 4, 1) | slot_range(13, 4, 1), RATE_ODU2, 24);
+      add_trib(s, 7, slot_range(21, 8, 1), RATE_ODU2, 24);
+      add_trib(s, 5, slot_range(17, 4, 1) | slot_range(29, 4, 1), RATE_ODU2, 24);
+      first_slot = 33;
+      for (int t = 0; t < 10; t += 2) begin
+        add_trib(s, t, slot_range(first_slot, 8, 1), RATE_ODU2, 24);
+        first_slot += 8;
+      end
+      add_trib(s, 9, slot_range(first_slot, 8, 1), RATE_ODU2, 24);
+      configure_slice(s, 1'b1);
+    end
+
+    for (int s = 0; s < 4; s++)
+      for (int t = 0; t < 10; t++)
+        repeat (2)
+          push_trib_cell(s, t, 1'b0);
+    wait_queues();
+
+    data_cycle     = cyc + 800;
+    burst_hold     = 40;
+    fixed_priority = 1'b1;
+    pace_all(data_cycle);
+    for (int s = 0; s < 4; s++)
+      apply_again(s);
+    start_frames_at(data_cycle - LATENCY, LINE_NOMINAL);
+
+    wait_frame(3);
+    fixed_priority = 1'b0;
+    for (int s = 0; s < 4; s++)
+      chase_plan(s);
+
+    wait_frame(fw_frames + 1);
+    finish_traffic_run();
+  endtask
+
   // ----------------------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------------------
@@ -3685,7 +4423,8 @@ module emux_tb;
     power_on();
     case (test_name)
       "workload", "bursts", "errors", "equal_rates", "core_reset", "flow_config",
-      "frame_pulse", "apb_reset", "reconfig": ;
+      "frame_pulse", "apb_reset", "reconfig", "ais", "ais_reset": ;
+      "chase_all": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     -> run_start;
@@ -3763,4 +4502,28 @@ module emux_tb;
     end
   end
 
+  initial begin
+    @(run_start);
+    if (test_name == "ais") begin
+      run_ais();
+      finish_pass();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "ais_reset") begin
+      run_ais_reset();
+      finish_pass();
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "chase_all") begin
+      run_chase_all();
+      finish_pass();
+    end
+  end
+
 endmodule
diff --git a/tb/emux_tb_pkg.sv b/tb/emux_tb_pkg.sv
index 54849f5..7b11703 100644
--- a/tb/emux_tb_pkg.sv
+++ b/tb/emux_tb_pkg.sv
@@ -154,4 +154,17 @@ package emux_tb_pkg;
     return payload;
   endfunction
 
+  // ----------------------------------------------------------------------------
+  // Maintenance register and ODU4-AIS
+  // ----------------------------------------------------------------------------
+
+  localparam int SLICE_MAINT         = 'h120;
+  localparam int SLICE_WORDS         = 'h80;
+  localparam int MAINT_FORCE_AIS     = 0;
+  localparam int MAINT_AIS_ACTIVE    = 8;
+
+  // Bytes 0 to 13 of word (0, 0) keep their normal contents under AIS
+  localparam logic [127:0] AIS_WORD      = '1;
+  localparam logic [127:0] AIS_HEAD_MASK = {16'hFFFF, 112'd0};
+
 endpackage
