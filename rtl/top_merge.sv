// Log-sum-exp merge of each query's prefix and suffix partials on one FP32 FMA.
module top_merge
  import attn_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // BANK PARTIAL PORTS
  input  logic [BANKS-1:0]             part_ready,
  input  logic [BANKS-1:0][TAG_W-1:0]  part_tag,
  input  logic [BANKS-1:0][7:0]        part_t0,
  input  logic [BANKS-1:0]             part_empty,
  input  logic [BANKS-1:0][31:0]       part_m_p,
  input  logic [BANKS-1:0][31:0]       part_l_p,
  input  logic [BANKS-1:0][31:0]       part_m_s,
  input  logic [BANKS-1:0][31:0]       part_l_s,
  input  logic [BANKS-1:0]             part_valid,
  input  logic [BANKS-1:0][PART_W-1:0] part_data,
  output logic [BANKS-1:0]             part_req,
  output logic [BANKS-1:0]             part_release,

  // RESULT ELEMENTS TO EGRESS
  output logic                         merge_valid,
  output logic [15:0]                  merge_data,
  output logic [TAG_W-1:0]             merge_tag,
  output logic [7:0]                   merge_t0,
  output logic [1:0]                   merge_bank,
  output logic                         merge_empty,
  input  logic                         egress_free,

  // STATUS
  output logic                         merge_idle
);

  localparam int BANK_W      = $clog2(BANKS);
  localparam int LANE_W      = $clog2(LANES);
  localparam int FMA_LATENCY = 6;
  // A weighted sum leaves the FMA, waits one cycle in pair_q and then feeds its product
  localparam int OUT_OFFSET  = FMA_LATENCY + 2;
  localparam int REQUEST_GAP = 16;
  localparam int GAP_W       = $clog2(REQUEST_GAP);
  localparam int WINDOW_LEN  = (OUT_OFFSET + LANES > REQUEST_GAP) ? OUT_OFFSET + LANES : REQUEST_GAP;
  localparam int WINDOW_W    = $clog2(WINDOW_LEN);
  localparam int ELEMENT_W   = $clog2(DIM);
  localparam logic [31:0] FP32_SIGN     = 32'h80000000;
  localparam logic [31:0] FP32_NEG_ZERO = 32'h80000000;

  typedef enum logic [2:0] {
    OP_SUM,                                                 // L
    OP_E1,
    OP_R1,
    OP_E2,
    OP_R2,
    OP_PAIR,                                                // weighted sum of one element
    OP_OUT                                                  // weighted sum times r2
  } op_t;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    SHIFT,
    SUM,
    RECIP,
    CHUNK,
    DRAIN
  } state_t;

  // Entry j is R[j] - 256, with R[j] = round(2^17 / (257 + 2j)) half up
  function automatic logic [1023:0] seed_table();
    logic [1023:0] entries;
    int            divisor;
    for (int j = 0; j < 128; j++) begin
      divisor            = 257 + 2 * j;
      entries[8*j +: 8]  = 8'((2 * 131072 + divisor) / (2 * divisor) - 256);
    end
    return entries;
  endfunction

  localparam logic [1023:0] SEED_TABLE = seed_table();

  function automatic logic [31:0] recip_seed(logic [31:0] value);
    logic [7:0] exponent;
    logic [6:0] index;
    exponent = value[30:23];
    index    = (exponent == 8'd0) ? 7'd0 : value[22:16];
    if ((exponent == 8'hff) && (value[22:0] != 23'd0)) begin
      return FP32_QNAN;
    end
    // From L = 2^126 up the seed would fall below the normal range, so it is zero
    if (exponent >= 8'd253) begin
      return {value[31], 31'd0};
    end
    return {value[31], 8'd253 - exponent, SEED_TABLE[8*index +: 8], 15'd0};
  endfunction

  function automatic logic [15:0] to_bf16(logic [31:0] value);
    logic round_up;
    if ((value[30:23] == 8'hff) && (value[22:0] != 23'd0)) begin
      return BF16_QNAN;
    end
    if (value[30:23] == 8'd0) begin
      return {value[31], 15'd0};
    end
    round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);
    return value[31:16] + {15'd0, round_up};
  endfunction

  function automatic logic [BANKS-1:0] bank_select(logic [BANK_W-1:0] bank);
    logic [BANKS-1:0] onehot;
    onehot       = '0;
    onehot[bank] = 1'b1;
    return onehot;
  endfunction

  state_t            state_q;
  logic [BANK_W-1:0] grant_q;                               // bank being served, then last served

  // ===================================================================
  // BANK INPUT REGISTERS
  // ===================================================================

  // Ready and valid are captured per bank. Header and data pass a select on
  // grant_q first, which is a register and is stable for the whole exchange.
  logic [BANKS-1:0]  ready_q;
  logic [BANKS-1:0]  valid_q;
  logic [TAG_W-1:0]  tag_q;
  logic [7:0]        t0_q;
  logic              empty_q;
  logic [31:0]       m_p_q;
  logic [31:0]       l_p_q;
  logic [31:0]       m_s_q;
  logic [31:0]       l_s_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      valid_q <= '0;
    end else begin
      ready_q <= part_ready;
      valid_q <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == HEADER) begin
      tag_q   <= part_tag[grant_q];
      t0_q    <= part_t0[grant_q];
      empty_q <= part_empty[grant_q];
      m_p_q   <= part_m_p[grant_q];
      l_p_q   <= part_l_p[grant_q];
      m_s_q   <= part_m_s[grant_q];
      l_s_q   <= part_l_s[grant_q];
    end
  end

  // ===================================================================
  // ROUND ROBIN
  // ===================================================================

  logic [BANK_W-1:0] next_bank;
  logic              start;

  always_comb begin
    logic [BANK_W-1:0] candidate;
    logic              found;
    next_bank = grant_q;
    found     = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = BANK_W'(grant_q + BANK_W'(step));
      if (!found && ready_q[candidate]) begin
        next_bank = candidate;
        found     = 1'b1;
      end
    end
  end

  assign start = (state_q == IDLE) && egress_free && (ready_q != '0);

  // ===================================================================
  // READ-OUT REQUESTS AND WORDS
  // ===================================================================

  // Requests leave every REQUEST_GAP cycles from the grant without waiting for
  // words. The bank answers each one after the same latency, so the words of
  // chunk c + 1 arrive a window after those of chunk c, once that window has
  // read them. The first words may arrive before r2 and wait in the input
  // registers, which holds only for a bank latency of 24 cycles or more.
  logic [CHUNK_IDX_W:0]   requests_q;
  logic [GAP_W-1:0]       gap_q;
  logic [CHUNK_IDX_W-1:0] chunks_in_q;                      // chunks whose two words have arrived
  logic                   second_word_q;
  logic                   words_ready_q;
  logic [PART_W-1:0]      data_q;                           // input register, then the suffix word
  logic [PART_W-1:0]      prefix_word_q;
  logic                   hold_data;
  logic                   request_now;
  logic                   word_arrived;
  logic                   pairs_done;

  assign request_now  = (state_q != IDLE) && (requests_q != (CHUNK_IDX_W+1)'(CHUNKS)) && (gap_q == '0);
  assign word_arrived = (state_q != IDLE) && valid_q[grant_q];
  assign hold_data    = words_ready_q || (word_arrived && second_word_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_q    <= '0;
      gap_q         <= '0;
      chunks_in_q   <= '0;
      second_word_q <= 1'b0;
      words_ready_q <= 1'b0;
      part_req      <= '0;
      part_release  <= '0;
    end else begin
      part_req     <= request_now ? bank_select(grant_q) : '0;
      part_release <= '0;

      if (start) begin
        requests_q <= '0;
      end else if (request_now) begin
        requests_q <= requests_q + 1'b1;
      end

      // The gap also spaces the last request of one query from the first of the next
      if (request_now) begin
        gap_q <= GAP_W'(REQUEST_GAP - 1);
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 1'b1;
      end

      if (word_arrived) begin
        second_word_q <= !second_word_q;
      end

      if (start) begin
        chunks_in_q <= '0;
      end else if (word_arrived && second_word_q) begin
        chunks_in_q <= chunks_in_q + 1'b1;
      end

      if (word_arrived && second_word_q) begin
        words_ready_q <= 1'b1;
        if (chunks_in_q == CHUNK_IDX_W'(CHUNKS - 1)) begin
          part_release <= bank_select(grant_q);
        end
      end else if (pairs_done) begin
        words_ready_q <= 1'b0;
      end
    end
  end

  // ===================================================================
  // SCALE SHIFTS
  // ===================================================================

  // m = max(m_p, m_s) leaves one of the two shifts at zero. An empty suffix
  // takes m_s = m_p, so both shifts are zero.
  logic [32:0] suffix_minus_prefix;
  logic [31:0] prefix_minus_suffix;
  logic [31:0] shift_p_q;
  logic [31:0] shift_s_q;

  assign suffix_minus_prefix = {m_s_q[31], m_s_q} - {m_p_q[31], m_p_q};
  assign prefix_minus_suffix = m_p_q - m_s_q;

  always_ff @(posedge clk) begin
    if (state_q == SHIFT) begin
      if (empty_q) begin
        shift_p_q <= '0;
        shift_s_q <= '0;
      end else if (suffix_minus_prefix[32]) begin
        shift_p_q <= '0;
        shift_s_q <= prefix_minus_suffix;
      end else begin
        shift_p_q <= suffix_minus_prefix[31:0];
        shift_s_q <= '0;
      end
    end
  end

  // ===================================================================
  // CHUNK WINDOWS
  // ===================================================================

  // A window issues the LANES weighted sums of a chunk, then their LANES products
  logic                   window_active_q;
  logic [WINDOW_W-1:0]    window_count_q;
  logic [CHUNK_IDX_W-1:0] window_chunk_q;
  logic                   window_last;
  logic                   window_start;
  logic                   window_pair;
  logic                   window_out;
  logic [LANE_W-1:0]      lane;

  assign window_last  = window_active_q && (window_count_q == WINDOW_W'(WINDOW_LEN - 1));
  assign window_start = (state_q == CHUNK) && words_ready_q && (!window_active_q || window_last);
  assign window_pair  = window_active_q && (window_count_q < WINDOW_W'(LANES));
  assign window_out   = window_active_q && (int'(window_count_q) >= OUT_OFFSET)
                        && (int'(window_count_q) < OUT_OFFSET + LANES);
  assign pairs_done   = window_active_q && (window_count_q == WINDOW_W'(LANES - 1));
  assign lane         = window_count_q[LANE_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active_q <= 1'b0;
      window_count_q  <= '0;
      window_chunk_q  <= '0;
    end else begin
      if (window_start) begin
        window_active_q <= 1'b1;
        window_count_q  <= '0;
      end else if (window_last) begin
        window_active_q <= 1'b0;
      end else if (window_active_q) begin
        window_count_q <= window_count_q + 1'b1;
      end

      if (start) begin
        window_chunk_q <= '0;
      end else if (window_last) begin
        window_chunk_q <= window_chunk_q + 1'b1;
      end
    end
  end

  // The input register keeps the suffix word until its last weighted sum.
  // The next word comes no sooner than a request gap later, after that sum.
  always_ff @(posedge clk) begin
    if (!hold_data) begin
      data_q <= part_data[grant_q];
    end
    if (word_arrived && !second_word_q) begin
      prefix_word_q <= data_q;
    end
  end

  // ===================================================================
  // OPERAND SELECT AND FMA
  // ===================================================================

  logic [31:0] prefix_value;
  logic [31:0] suffix_value;
  logic [31:0] prefix_scaled;
  logic [31:0] suffix_scaled;
  logic        fma_valid;
  op_t         fma_op;
  logic [2:0]  fma_op_bits;
  logic [31:0] fma_result;
  logic [31:0] sum_q;                                       // L, kept for e2
  logic [31:0] recip_q;                                     // r0, then r1, then r2
  logic [31:0] pair_q;
  logic        issue_valid;
  op_t         issue_op;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        issue_valid_q;
  op_t         issue_op_q;
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic [31:0] operand_c_q;

  assign prefix_value = (state_q == SUM) ? l_p_q : prefix_word_q[32*lane +: 32];
  assign suffix_value = empty_q ? 32'd0 : (state_q == SUM) ? l_s_q : data_q[32*lane +: 32];

  fp_scale u_scale_prefix (
    .value  (prefix_value),
    .shift  (shift_p_q),
    .scaled (prefix_scaled)
  );

  fp_scale u_scale_suffix (
    .value  (suffix_value),
    .shift  (shift_s_q),
    .scaled (suffix_scaled)
  );

  // Newton steps issue in the cycle their operand leaves the FMA, so they
  // never meet a window, which starts only after r2 has been issued.
  always_comb begin
    issue_valid = 1'b0;
    issue_op    = OP_SUM;
    operand_a   = FP32_ONE;
    operand_b   = prefix_scaled;
    operand_c   = suffix_scaled;
    if (state_q == SUM) begin
      issue_valid = 1'b1;
    end else if (fma_valid && (fma_op == OP_SUM)) begin
      issue_valid = 1'b1;
      issue_op    = OP_E1;
      operand_a   = fma_result ^ FP32_SIGN;
      operand_b   = recip_seed(fma_result);
      operand_c   = FP32_ONE;
    end else if (fma_valid && (fma_op == OP_E1)) begin
      issue_valid = 1'b1;
      issue_op    = OP_R1;
      operand_a   = recip_q;
      operand_b   = fma_result;
      operand_c   = recip_q;
    end else if (fma_valid && (fma_op == OP_R1)) begin
      issue_valid = 1'b1;
      issue_op    = OP_E2;
      operand_a   = sum_q ^ FP32_SIGN;
      operand_b   = fma_result;
      operand_c   = FP32_ONE;
    end else if (fma_valid && (fma_op == OP_E2)) begin
      issue_valid = 1'b1;
      issue_op    = OP_R2;
      operand_a   = recip_q;
      operand_b   = fma_result;
      operand_c   = recip_q;
    end else if (window_pair) begin
      issue_valid = 1'b1;
      issue_op    = OP_PAIR;
    end else if (window_out) begin
      issue_valid = 1'b1;
      issue_op    = OP_OUT;
      operand_a   = pair_q;
      operand_b   = recip_q;
      operand_c   = FP32_NEG_ZERO;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_op_q  <= issue_op;
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    operand_c_q <= operand_c;
  end

  fp32_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid_q),
    .in_op     (issue_op_q),
    .a         (operand_a_q),
    .b         (operand_b_q),
    .c         (operand_c_q),
    .out_valid (fma_valid),
    .out_op    (fma_op_bits),
    .result    (fma_result)
  );

  assign fma_op = op_t'(fma_op_bits);

  // RESULT CAPTURE
  always_ff @(posedge clk) begin
    if (fma_valid && (fma_op == OP_SUM)) begin
      sum_q   <= fma_result;
      recip_q <= recip_seed(fma_result);
    end
    if (fma_valid && ((fma_op == OP_R1) || (fma_op == OP_R2))) begin
      recip_q <= fma_result;
    end
    if (fma_valid && (fma_op == OP_PAIR)) begin
      pair_q <= fma_result;
    end
  end

  // ===================================================================
  // ELEMENT OUTPUT
  // ===================================================================

  logic [ELEMENT_W-1:0] element_q;
  logic                 element_out;
  logic                 last_element;

  assign element_out  = fma_valid && (fma_op == OP_OUT);
  assign last_element = element_out && (element_q == ELEMENT_W'(DIM - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_q   <= '0;
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= element_out;
      if (element_out) begin
        element_q <= element_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= to_bf16(fma_result);
  end

  assign merge_tag   = tag_q;
  assign merge_t0    = t0_q;
  assign merge_bank  = 2'(grant_q);
  assign merge_empty = empty_q;

  // ===================================================================
  // SEQUENCE
  // ===================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      grant_q <= BANK_W'(BANKS - 1);
    end else begin
      unique case (state_q)
        IDLE: begin
          if (start) begin
            grant_q <= next_bank;
            state_q <= HEADER;
          end
        end
        HEADER: begin
          state_q <= SHIFT;
        end
        SHIFT: begin
          state_q <= SUM;
        end
        SUM: begin
          state_q <= RECIP;
        end
        RECIP: begin
          if (fma_valid && (fma_op == OP_E2)) begin
            state_q <= CHUNK;
          end
        end
        CHUNK: begin
          if (window_last && (window_chunk_q == CHUNK_IDX_W'(CHUNKS - 1))) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (last_element) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign merge_idle = (state_q == IDLE) && egress_free;

  // ===================================================================
  // ASSERTIONS
  // ===================================================================

  logic pair_fresh_q;

  always_ff @(posedge clk) begin
    pair_fresh_q <= fma_valid && (fma_op == OP_PAIR);
  end

  // A product must take the weighted sum that left the FMA one cycle before
  a_pair_fresh : assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_valid && (issue_op == OP_OUT)) || pair_fresh_q);
  a_one_request : assert property (@(posedge clk) disable iff (!rst_n) (part_req & (part_req - 1'b1)) == '0);
  // A word that reaches the input register while it holds is lost
  a_word_kept : assert property (@(posedge clk) disable iff (!rst_n)
    !((state_q != IDLE) && part_valid[grant_q] && hold_data));

endmodule
