// ----------------------------------------------------------------------------
// slice_fetch.sv : per-tributary prefetch words and head bytes
// ----------------------------------------------------------------------------

module slice_fetch (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [9:0]           trib_enable,
  input  logic [9:0]           activate,
  input  logic [9:0]           deactivate,

  output logic [9:0]           read_request,
  input  logic [9:0]           read_return,
  input  logic [3:0][127:0]    bank_rdata,

  input  logic                 issue,
  input  logic [9:0][4:0]      consume,
  output logic [9:0]           consume_ready,

  output logic [9:0][127:0]    head_bytes,
  output logic [9:0][2:0]      held_words,
  output logic [9:0][3:0]      head_phase
);

  localparam int TRIBS = 10;

  // Word address a of tributary t sits in ring slot a mod 4 and in bank
  // (a + t) mod 4, so every slot is filled from one fixed bank.

  logic [TRIBS-1:0][3:0] head_slot;
  logic [TRIBS-1:0]      reinit;

  assign reinit = activate | deactivate;

  for (genvar t = 0; t < TRIBS; t++) begin : g_trib
    logic [3:0][127:0] ring;
    logic [3:0]        fill_slot;
    logic [1:0]        tail_slot;

    // A read returns one cycle after its grant and at most one is in flight,
    // so the returning word always lands just behind the held ones.
    always_comb begin
      tail_slot = held_words[t][1:0];
      for (int s = 0; s < 4; s++)
        if (head_slot[t][s])
          tail_slot = 2'(s) + held_words[t][1:0];
    end

    // -------------------------------------------------------------------------
    // Ring slots
    // -------------------------------------------------------------------------

    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic         slot_clk;
      logic [127:0] slot_q;

      assign fill_slot[s] = read_return[t] & (tail_slot == 2'(s));

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (fill_slot[s]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_q <= bank_rdata[(s + t) % 4];

      assign ring[s] = slot_q;
    end

    // -------------------------------------------------------------------------
    // Head bytes
    // -------------------------------------------------------------------------

    // The head slot is kept one-hot to spare a decode ahead of the wide
    // selects.
    logic [255:0] head_pair;

    always_comb begin
      head_pair = '0;
      for (int s = 0; s < 4; s++)
        head_pair = head_pair | ({256{head_slot[t][s]}} & {ring[(s + 1) % 4], ring[s]});
    end

    assign head_bytes[t] = 128'(head_pair >> {head_phase[t], 3'b000});

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    logic [2:0] claimed;

    assign claimed         = held_words[t] + {2'd0, read_return[t]};
    assign read_request[t] = trib_enable[t] & (claimed < 3'd4);

    always_comb begin
      logic [4:0] reach;
      reach = {1'b0, head_phase[t]} + consume[t];
      case (held_words[t])
        3'd0:    consume_ready[t] = consume[t] == '0;
        3'd1:    consume_ready[t] = reach <= 5'd16;
        default: consume_ready[t] = 1'b1;
      endcase
    end

    // -------------------------------------------------------------------------
    // Head, phase and count
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n || reinit[t]) begin
        head_slot[t]  <= 4'b0001;
        head_phase[t] <= '0;
        held_words[t] <= '0;
      end else begin
        logic [4:0] reach;
        logic       freed;
        reach = {1'b0, head_phase[t]} + (issue ? consume[t] : 5'd0);
        freed = reach[4];

        head_phase[t] <= reach[3:0];
        if (freed)
          head_slot[t] <= {head_slot[t][2:0], head_slot[t][3]};
        held_words[t] <= held_words[t] + {2'd0, read_return[t]} - {2'd0, freed};
      end
    end
  end

endmodule
