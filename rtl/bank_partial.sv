// Slot pairs, partial headers and the read-out sequencer of a bank.
module bank_partial
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   test_mode,

  // ALLOCATION
  output logic                   pair_free,
  output logic [SLOT_W-2:0]      alloc_pair,
  input  logic                   alloc,
  input  logic [TAG_W-1:0]       alloc_tag,
  input  logic                   alloc_empty,
  input  logic                   t0_valid,
  input  logic [SLOT_W-2:0]      t0_pair,
  input  logic [7:0]             t0,

  // PASS RESULTS
  input  logic                   pass_end,
  input  logic [SLOT_W-1:0]      pass_end_slot,
  input  logic                   ml_valid,
  input  logic [31:0]            ml_m,
  input  logic [31:0]            ml_l,
  input  logic                   pass_done,
  input  logic [SLOT_W-1:0]      pass_done_slot,

  // READ-OUT OPERATIONS
  input  logic                   window,
  output logic                   hold_join,
  output logic                   readout_valid,
  output logic [SLOT_W-1:0]      readout_slot,
  output logic [CHUNK_IDX_W-1:0] readout_chunk,
  input  logic                   readout_taken,
  input  logic                   rd_data_valid,
  input  logic [PART_W-1:0]      rd_data,

  // PARTIAL PORT
  input  logic                   part_req,
  input  logic                   part_release,
  output logic                   part_ready,
  output logic [TAG_W-1:0]       part_tag,
  output logic [7:0]             part_t0,
  output logic                   part_empty,
  output logic [31:0]            part_m_p,
  output logic [31:0]            part_l_p,
  output logic [31:0]            part_m_s,
  output logic [31:0]            part_l_s,
  output logic                   part_valid,
  output logic [PART_W-1:0]      part_data,
  output logic                   busy
);

  localparam int PAIRS    = SLOTS / 2;
  localparam int PAIR_W   = SLOT_W - 1;
  localparam int ML_DEPTH = 4;

  // PAIR POINTERS
  logic [PAIR_W-1:0] head_pair;
  logic [PAIR_W:0]   in_use;

  assign pair_free = (in_use != PAIRS[PAIR_W:0]);
  assign busy      = (in_use != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      alloc_pair <= '0;
      head_pair  <= '0;
      in_use     <= '0;
    end else begin
      if (alloc) begin
        alloc_pair <= alloc_pair + 1'b1;
      end
      if (part_release) begin
        head_pair <= head_pair + 1'b1;
      end
      in_use <= in_use + alloc - part_release;
    end
  end

  // PASS END ORDER
  // Passes end in issue order, so a small queue of slots names the owner of each ml_valid
  logic [SLOT_W-1:0] ml_queue [ML_DEPTH];
  logic [1:0]        ml_push_index;
  logic [1:0]        ml_pop_index;
  logic [2:0]        ml_count;
  logic [SLOT_W-1:0] ml_slot;
  logic [PAIR_W-1:0] ml_pair;
  logic              ml_suffix;

  assign ml_slot   = ml_queue[ml_pop_index];
  assign ml_pair   = ml_slot[SLOT_W-1:1];
  assign ml_suffix = ml_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ml_push_index <= '0;
      ml_pop_index  <= '0;
      ml_count      <= '0;
    end else begin
      if (pass_end) begin
        ml_push_index <= ml_push_index + 1'b1;
      end
      if (ml_valid) begin
        ml_pop_index <= ml_pop_index + 1'b1;
      end
      ml_count <= ml_count + pass_end - ml_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      ml_queue[ml_push_index] <= pass_end_slot;
    end
  end

  // PAIR STATE
  logic [PAIRS-1:0] prefix_ml;
  logic [PAIRS-1:0] prefix_acc;
  logic [PAIRS-1:0] suffix_ml;
  logic [PAIRS-1:0] suffix_acc;
  logic [PAIRS-1:0] empty;
  logic             head_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      prefix_ml  <= '0;
      prefix_acc <= '0;
      suffix_ml  <= '0;
      suffix_acc <= '0;
      empty      <= '0;
    end else begin
      if (alloc) begin
        prefix_ml[alloc_pair]  <= 1'b0;
        prefix_acc[alloc_pair] <= 1'b0;
        suffix_ml[alloc_pair]  <= 1'b0;
        suffix_acc[alloc_pair] <= 1'b0;
        empty[alloc_pair]      <= alloc_empty;
      end
      if (ml_valid && !ml_suffix) begin
        prefix_ml[ml_pair] <= 1'b1;
      end
      if (ml_valid && ml_suffix) begin
        suffix_ml[ml_pair] <= 1'b1;
      end
      if (pass_done && !pass_done_slot[0]) begin
        prefix_acc[pass_done_slot[SLOT_W-1:1]] <= 1'b1;
      end
      if (pass_done && pass_done_slot[0]) begin
        suffix_acc[pass_done_slot[SLOT_W-1:1]] <= 1'b1;
      end
    end
  end

  assign head_complete = (in_use != '0)
                         && prefix_ml[head_pair] && prefix_acc[head_pair]
                         && (empty[head_pair] || (suffix_ml[head_pair] && suffix_acc[head_pair]));

  // HEADER REGISTERS
  logic [TAG_W-1:0] header_tag [PAIRS];
  logic [7:0]       header_t0  [PAIRS];
  logic [31:0]      header_m_p [PAIRS];
  logic [31:0]      header_l_p [PAIRS];
  logic [31:0]      header_m_s [PAIRS];
  logic [31:0]      header_l_s [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : g_header
    logic             alloc_hit;
    logic             t0_hit;
    logic             prefix_hit;
    logic             suffix_hit;
    logic             id_clock;
    logic             prefix_clock;
    logic             suffix_clock;
    logic [TAG_W-1:0] tag;
    logic [7:0]       start_token;
    logic [31:0]      m_p;
    logic [31:0]      l_p;
    logic [31:0]      m_s;
    logic [31:0]      l_s;

    assign alloc_hit  = alloc && (alloc_pair == PAIR_W'(p));
    assign t0_hit     = t0_valid && (t0_pair == PAIR_W'(p));
    assign prefix_hit = ml_valid && (ml_pair == PAIR_W'(p)) && !ml_suffix;
    // An empty suffix takes m_s = m_p and l_s = +0 from the prefix result
    assign suffix_hit = ml_valid && (ml_pair == PAIR_W'(p)) && (ml_suffix || empty[p]);

    clock_gate u_id_gate (
      .clk         (clk),
      .enable      (alloc_hit | t0_hit | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (id_clock)
    );

    clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (prefix_hit | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (prefix_clock)
    );

    clock_gate u_suffix_gate (
      .clk         (clk),
      .enable      (suffix_hit | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (suffix_clock)
    );

    always_ff @(posedge id_clock) begin
      if (!rst_n) begin
        tag         <= '0;
        start_token <= '0;
      end else begin
        if (alloc_hit) begin
          tag <= alloc_tag;
        end
        if (t0_hit) begin
          start_token <= t0;
        end
      end
    end

    always_ff @(posedge prefix_clock) begin
      if (!rst_n) begin
        m_p <= '0;
        l_p <= '0;
      end else begin
        m_p <= ml_m;
        l_p <= ml_l;
      end
    end

    always_ff @(posedge suffix_clock) begin
      if (!rst_n) begin
        m_s <= '0;
        l_s <= '0;
      end else begin
        m_s <= ml_m;
        l_s <= ml_suffix ? ml_l : 32'd0;
      end
    end

    assign header_tag[p] = tag;
    assign header_t0[p]  = start_token;
    assign header_m_p[p] = m_p;
    assign header_l_p[p] = l_p;
    assign header_m_s[p] = m_s;
    assign header_l_s[p] = l_s;
  end

  // READ-OUT SEQUENCE
  // When part_ready falls before any request, the merge may already have taken the old value. The
  // bank then stays off the ring for GUARD cycles, and serves in full a first part_req that reaches
  // the port up to GUARD - 1 cycles after the last cycle of part_ready high.
  localparam int GUARD   = 6;
  localparam int GUARD_W = $clog2(GUARD + 1);

  logic                 reading;                  // the head query's read-out has started
  logic [GUARD_W-1:0]   guard;
  logic [CHUNK_IDX_W:0] requests;
  logic [CHUNK_IDX_W:0] chunk_count;              // chunks whose reads have been issued
  logic [CHUNK_IDX_W:0] words_done;               // chunks whose two words have left
  logic [1:0]           ops_left;
  logic                 op_suffix;
  logic                 word_suffix;
  logic                 zero_word;
  logic                 suffix_word_out;
  logic                 last_word;
  logic                 offer;
  logic                 withdraw;
  logic                 issue_done;

  assign offer      = head_complete && window && !reading;
  assign withdraw   = part_ready && !reading && !offer;
  assign issue_done = (requests == CHUNKS[CHUNK_IDX_W:0]) && (ops_left == 2'd0);

  // A started read-out is issued in full before the bank joins the ring again
  assign hold_join = (part_ready && !reading) || (guard != '0) || (reading && !issue_done);

  assign readout_valid = (ops_left != 2'd0);
  assign readout_slot  = {head_pair, op_suffix};
  assign readout_chunk = chunk_count[CHUNK_IDX_W-1:0];

  assign suffix_word_out = zero_word || (rd_data_valid && word_suffix);
  assign last_word       = suffix_word_out && (words_done == (CHUNK_IDX_W + 1)'(CHUNKS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reading     <= 1'b0;
      guard       <= '0;
      part_ready  <= 1'b0;
      requests    <= '0;
      chunk_count <= '0;
      words_done  <= '0;
      ops_left    <= '0;
      op_suffix   <= 1'b0;
      word_suffix <= 1'b0;
      zero_word   <= 1'b0;
      part_valid  <= 1'b0;
      part_data   <= '0;
    end else begin
      if (offer) begin
        part_ready <= 1'b1;
      end else if (withdraw || last_word) begin
        part_ready <= 1'b0;
      end

      if (withdraw) begin
        guard <= GUARD_W'(GUARD);
      end else if (guard != '0) begin
        guard <= guard - 1'b1;
      end

      if (part_req) begin
        reading   <= 1'b1;
        requests  <= requests + 1'b1;
        ops_left  <= empty[head_pair] ? 2'd1 : 2'd2;
        op_suffix <= 1'b0;
      end else if (readout_taken) begin
        ops_left  <= ops_left - 2'd1;
        op_suffix <= 1'b1;
        if (ops_left == 2'd1) begin
          chunk_count <= chunk_count + 1'b1;
        end
      end

      if (part_release) begin
        reading     <= 1'b0;
        requests    <= '0;
        chunk_count <= '0;
        words_done  <= '0;
      end else if (suffix_word_out) begin
        words_done <= words_done + 1'b1;
      end

      // Words leave as prefix then suffix. An empty suffix word is zero and follows at once.
      zero_word  <= rd_data_valid && !word_suffix && empty[head_pair];
      part_valid <= rd_data_valid || zero_word;
      part_data  <= (rd_data_valid && !zero_word) ? rd_data : '0;
      if (rd_data_valid && !word_suffix && !empty[head_pair]) begin
        word_suffix <= 1'b1;
      end else if (suffix_word_out) begin
        word_suffix <= 1'b0;
      end
    end
  end

  // PARTIAL HEADER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      part_tag   <= '0;
      part_t0    <= '0;
      part_empty <= 1'b0;
      part_m_p   <= '0;
      part_l_p   <= '0;
      part_m_s   <= '0;
      part_l_s   <= '0;
    end else begin
      part_tag   <= header_tag[head_pair];
      part_t0    <= header_t0[head_pair];
      part_empty <= empty[head_pair];
      part_m_p   <= header_m_p[head_pair];
      part_l_p   <= header_l_p[head_pair];
      part_m_s   <= header_m_s[head_pair];
      part_l_s   <= header_l_s[head_pair];
    end
  end

  // CHECKS
  a_ml_owner : assert property (@(posedge clk) disable iff (!rst_n)
    !ml_valid || ml_count != 3'd0);

  a_ml_queue : assert property (@(posedge clk) disable iff (!rst_n)
    !pass_end || ml_valid || ml_count < 3'(ML_DEPTH));

  a_request_while_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !part_req || ((part_ready || guard != '0 || reading) && ops_left == 2'd0
                  && requests != CHUNKS[CHUNK_IDX_W:0]));

  a_release_after_words : assert property (@(posedge clk) disable iff (!rst_n)
    !part_release || (reading && !part_ready && words_done == CHUNKS[CHUNK_IDX_W:0]));

  a_alloc_free : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc || pair_free);

endmodule
