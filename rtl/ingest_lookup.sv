// ----------------------------------------------------------------------------
// ingest_lookup.sv : flow table lookup, check and write-back
// ----------------------------------------------------------------------------

module ingest_lookup (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fab_valid,
  input  logic [8:0]       fab_flow,
  input  logic             cell_valid,
  input  logic [6:0]       cell_seq,
  input  logic [23:0]      cell_rate,
  input  logic             hdr_ok,
  input  logic             pay_ok,

  input  logic             wr_req,
  input  logic [8:0]       wr_flow,
  input  logic [1:0]       wr_slice,
  input  logic [3:0]       wr_trib,
  input  logic             wr_valid,
  output logic             wr_grant,

  input  logic             rd_req,
  input  logic [8:0]       rd_flow,
  output logic             rd_grant,
  output logic             rd_done,
  output logic             rd_valid,
  output logic             rd_primed,
  output logic [1:0]       rd_slice,
  output logic [3:0]       rd_trib,
  output logic [6:0]       rd_expseq,
  output logic [23:0]      rd_rate,

  output logic             push_valid,
  output logic [1:0]       push_slice,
  output logic [3:0]       push_trib,
  output logic [6:0]       push_seq,
  output logic [23:0]      push_rate,
  output logic             push_fill,

  output logic             ev_cell,
  output logic             ev_hdr_err,
  output logic             ev_no_flow,
  output logic             ev_pay_err,
  output logic             ev_seq_gap,

  output logic [3:0]       table_ren,
  output logic [6:0]       table_raddr,
  input  logic [3:0][63:0] table_rdata,
  output logic [3:0]       table_wen,
  output logic [6:0]       table_waddr,
  output logic [63:0]      table_wdata,
  output logic [63:0]      table_wmask
);

  // Logical flow entry as seen by a cell
  typedef struct packed {
    logic [8:0]  flow;
    logic        valid;
    logic        primed;
    logic [1:0]  slice;
    logic [3:0]  trib;
    logic [6:0]  expseq;
    logic [23:0] rate;
  } entry_t;

  // A configuration write applied at an edge also updates every in-flight
  // record of its flow captured at that edge, so records stay current.
  function automatic entry_t merge_config(
    input entry_t     entry,
    input logic       apply,
    input logic [8:0] flow,
    input logic [1:0] slice,
    input logic [3:0] trib,
    input logic       valid
  );
    entry_t merged;
    merged = entry;
    if (apply && entry.flow == flow) begin
      merged.slice  = slice;
      merged.trib   = trib;
      merged.valid  = valid;
      merged.primed = 1'b0;
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Records and write port
  // ---------------------------------------------------------------------------

  // result: newest check result, written back in the next cycle
  // held:   write-back displaced by a configuration write
  // written / written_old: state writes of the last two edges
  // The liveness of held, written and written_old after an edge is folded
  // into the stage 2 match flags, so written_old needs no flag of its own.
  entry_t result;
  logic   result_live;
  entry_t held;
  logic   held_live;
  entry_t written;
  logic   written_live;
  entry_t written_old;

  logic   displace;
  logic   result_write;
  logic   held_cancel;
  logic   held_drain;

  assign wr_grant     = wr_req & ~held_live;
  assign displace     = wr_grant & result_live;
  assign result_write = result_live & ~wr_grant;
  assign held_cancel  = result_write & held_live & (result.flow == held.flow);
  assign held_drain   = held_live & ~result_live;

  entry_t state_source;

  assign state_source = result_write ? result : held;

  always_comb begin
    for (int table_index = 0; table_index < 4; table_index++) begin
      table_wen[table_index] = (wr_grant     && wr_flow[8:7]     == 2'(table_index))
                             | (result_write && result.flow[8:7] == 2'(table_index))
                             | (held_drain   && held.flow[8:7]   == 2'(table_index));
    end
  end

  assign table_waddr = wr_grant ? wr_flow[6:0] : state_source.flow[6:0];
  assign table_wdata = {26'd0, wr_trib, wr_slice, 1'b0, state_source.expseq, state_source.rate};
  assign table_wmask = wr_grant ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ---------------------------------------------------------------------------
  // Valid and primed bits
  // ---------------------------------------------------------------------------

  logic [511:0] valid_bits;
  logic [511:0] primed_bits;

  // Configuration wins over the primed set of an older result at one edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits  <= '0;
      primed_bits <= '0;
    end else begin
      for (int flow = 0; flow < 512; flow++) begin
        if (wr_grant && wr_flow == 9'(flow)) begin
          valid_bits[flow]  <= wr_valid;
          primed_bits[flow] <= 1'b0;
        end else if (result_live && result.primed && result.flow == 9'(flow)) begin
          primed_bits[flow] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot: table read for a cell, or for a configuration read in a free cycle
  // ---------------------------------------------------------------------------

  logic       slot_read;
  logic [8:0] slot_flow;
  logic [7:0] slot_valid_bits;
  logic [7:0] slot_primed_bits;

  // The slot address is registered beside the input register, so the table
  // address and the bit selection start from a flop and not from a mux.
  assign rd_grant = rd_req & ~fab_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_read <= 1'b0;
    else
      slot_read <= rd_grant;
  end

  always_ff @(posedge clk) begin
    slot_flow <= fab_valid ? fab_flow : rd_flow;
  end

  always_comb begin
    for (int table_index = 0; table_index < 4; table_index++)
      table_ren[table_index] = (cell_valid | slot_read) && slot_flow[8:7] == 2'(table_index);
  end

  assign table_raddr = slot_flow[6:0];

  // First half of the 512:1 bit selection
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      slot_valid_bits[group]  = valid_bits[{group[2:0], slot_flow[5:0]}];
      slot_primed_bits[group] = primed_bits[{group[2:0], slot_flow[5:0]}];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: table read in flight
  // ---------------------------------------------------------------------------

  logic        s1_cell;
  logic        s1_read;
  logic [8:0]  s1_flow;
  logic [6:0]  s1_seq;
  logic [23:0] s1_rate;
  logic [7:0]  s1_valid_bits;
  logic [7:0]  s1_primed_bits;
  logic        s1_config_hit;
  logic [1:0]  s1_config_slice;
  logic [3:0]  s1_config_trib;
  logic        s1_config_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_cell <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_cell <= cell_valid;
      s1_read <= slot_read;
    end
  end

  // A configuration write at the read edge leaves the read data undefined,
  // so its fields are kept here and replace the macro's.
  always_ff @(posedge clk) begin
    s1_flow         <= slot_flow;
    s1_seq          <= cell_seq;
    s1_rate         <= cell_rate;
    s1_valid_bits   <= slot_valid_bits;
    s1_primed_bits  <= slot_primed_bits;
    s1_config_hit   <= wr_grant & (wr_flow == slot_flow);
    s1_config_slice <= wr_slice;
    s1_config_trib  <= wr_trib;
    s1_config_valid <= wr_valid;
  end

  // Macro output and flag selection
  logic [63:0] s1_rdata;
  logic        s1_flow_valid;
  logic        s1_flow_primed;
  logic        config_now_hit;
  entry_t      base_next;

  assign s1_rdata       = table_rdata[s1_flow[8:7]];
  assign s1_flow_valid  = s1_valid_bits[s1_flow[8:6]];
  assign s1_flow_primed = s1_primed_bits[s1_flow[8:6]];
  assign config_now_hit = wr_grant & (wr_flow == s1_flow);

  always_comb begin
    base_next.flow   = s1_flow;
    base_next.expseq = s1_rdata[30:24];
    base_next.rate   = s1_rdata[23:0];
    if (config_now_hit) begin
      base_next.valid  = wr_valid;
      base_next.primed = 1'b0;
      base_next.slice  = wr_slice;
      base_next.trib   = wr_trib;
    end else if (s1_config_hit) begin
      base_next.valid  = s1_config_valid;
      base_next.primed = 1'b0;
      base_next.slice  = s1_config_slice;
      base_next.trib   = s1_config_trib;
    end else begin
      base_next.valid  = s1_flow_valid;
      base_next.primed = s1_flow_primed;
      base_next.slice  = s1_rdata[33:32];
      base_next.trib   = s1_rdata[37:34];
    end
  end

  // Bypass matches against the records as they will stand after this edge
  logic       s2_cell;
  logic       s2_read;
  logic [8:0] s2_flow;
  logic       match_cell_ahead;
  logic       match_result;
  logic       match_held;
  logic       match_written;
  logic       held_stays;

  assign match_cell_ahead = s2_cell & (s1_flow == s2_flow);
  assign match_result     = s1_flow == result.flow;
  assign match_held       = s1_flow == held.flow;
  assign match_written    = s1_flow == written.flow;
  assign held_stays       = held_live & ~held_cancel & ~held_drain;

  // ---------------------------------------------------------------------------
  // Stage 2: check
  // ---------------------------------------------------------------------------

  logic        s2_use_result;
  logic        s2_use_held;
  logic        s2_use_written;
  logic        s2_use_written_old;
  logic        s2_use_base;
  logic [6:0]  s2_seq;
  logic [23:0] s2_rate;
  entry_t      s2_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_cell <= 1'b0;
      s2_read <= 1'b0;
    end else begin
      s2_cell <= s1_cell;
      s2_read <= s1_read;
    end
  end

  // Newest record of the flow, else the table, as a one-hot select
  logic   kept;
  logic   hit_result;
  logic   hit_held;
  logic   hit_written;
  logic   hit_written_old;

  assign hit_result      = match_cell_ahead & kept;
  assign hit_held        = (displace & match_result) | (held_stays & match_held);
  assign hit_written     = (result_write & match_result) | (held_drain & match_held);
  assign hit_written_old = written_live & match_written;

  always_ff @(posedge clk) begin
    s2_flow            <= s1_flow;
    s2_seq             <= s1_seq;
    s2_rate            <= s1_rate;
    s2_base            <= base_next;
    s2_use_result      <= hit_result;
    s2_use_held        <= ~hit_result & hit_held;
    s2_use_written     <= ~hit_result & ~hit_held & hit_written;
    s2_use_written_old <= ~hit_result & ~hit_held & ~hit_written & hit_written_old;
    s2_use_base        <= ~hit_result & ~hit_held & ~hit_written & ~hit_written_old;
  end

  entry_t entry;

  // Held and written never hold the same flow at one time, so only the age
  // order against result and written_old matters here.
  assign entry = ({48{s2_use_result}}      & result)
               | ({48{s2_use_held}}        & held)
               | ({48{s2_use_written}}     & written)
               | ({48{s2_use_written_old}} & written_old)
               | ({48{s2_use_base}}        & s2_base);

  // Check
  logic   seq_gap;
  entry_t result_next;

  assign kept    = s2_cell & hdr_ok & entry.valid;
  assign seq_gap = kept & entry.primed & (s2_seq != entry.expseq);

  always_comb begin
    result_next        = entry;
    result_next.flow   = s2_flow;
    result_next.valid  = 1'b1;
    result_next.primed = 1'b1;
    result_next.expseq = s2_seq + 7'd1;
    result_next.rate   = s2_rate;
  end

  assign push_valid = kept;
  assign push_slice = entry.slice;
  assign push_trib  = entry.trib;
  assign push_seq   = s2_seq;
  assign push_rate  = s2_rate;
  assign push_fill  = ~pay_ok;

  // ---------------------------------------------------------------------------
  // Record update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_live  <= 1'b0;
      held_live    <= 1'b0;
      written_live <= 1'b0;
    end else begin
      result_live  <= kept;
      held_live    <= displace | held_stays;
      written_live <= result_write | held_drain;
    end
  end

  always_ff @(posedge clk) begin
    result      <= merge_config(result_next, wr_grant, wr_flow, wr_slice, wr_trib, wr_valid);
    written     <= state_source;
    written_old <= merge_config(written, wr_grant, wr_flow, wr_slice, wr_trib, wr_valid);
    if (displace)
      held <= merge_config(result, wr_grant, wr_flow, wr_slice, wr_trib, wr_valid);
  end

  // ---------------------------------------------------------------------------
  // Events and configuration read result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_cell    <= 1'b0;
      ev_hdr_err <= 1'b0;
      ev_no_flow <= 1'b0;
      ev_pay_err <= 1'b0;
      ev_seq_gap <= 1'b0;
      rd_done    <= 1'b0;
    end else begin
      ev_cell    <= s2_cell;
      ev_hdr_err <= s2_cell & ~hdr_ok;
      ev_no_flow <= s2_cell & hdr_ok & ~entry.valid;
      ev_pay_err <= kept & ~pay_ok;
      ev_seq_gap <= seq_gap;
      rd_done    <= s2_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_read) begin
      rd_valid  <= entry.valid;
      rd_primed <= entry.primed;
      rd_slice  <= entry.slice;
      rd_trib   <= entry.trib;
      rd_expseq <= entry.expseq;
      rd_rate   <= entry.rate;
    end
  end

endmodule
