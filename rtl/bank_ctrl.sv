// Pass sequencing of a bank: ring join, suffix pass, read-out stalls and the V-side delay line.
module bank_ctrl
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  // RING OPERANDS
  input  logic                   bc_valid,
  input  logic [7:0]             bc_token,
  input  logic [CHUNK_IDX_W-1:0] bc_chunk,
  input  logic [CHUNK_W-1:0]     bc_k_data,
  input  logic [CHUNK_W-1:0]     bc_v_data,

  // QUERY STORE
  input  logic                   query_waiting,
  output logic                   query_load,
  input  logic                   query_loaded,
  input  logic [LEN_W-1:0]       query_len,
  output logic [CHUNK_IDX_W-1:0] q_select,
  input  logic [CHUNK_W-1:0]     q_chunk,

  // SLOTS AND READ-OUT
  input  logic                   pair_free,
  input  logic [SLOT_W-2:0]      alloc_pair,
  output logic                   alloc,
  output logic                   t0_valid,
  output logic [SLOT_W-2:0]      t0_pair,
  output logic [7:0]             t0,
  output logic                   pass_end,
  output logic [SLOT_W-1:0]      pass_end_slot,
  output logic                   window,
  input  logic                   hold_join,
  input  logic                   readout_valid,
  input  logic [SLOT_W-1:0]      readout_slot,
  input  logic [CHUNK_IDX_W-1:0] readout_chunk,
  output logic                   readout_taken,

  // SUFFIX STORES
  input  logic                   k_ready,
  input  logic                   v_ready,
  output logic                   k_read,
  output logic [7:0]             k_read_addr,
  output logic                   k_read_last,
  input  logic [BEAT_W-1:0]      k_rdata,
  output logic                   v_read,
  output logic [7:0]             v_read_addr,
  output logic                   v_read_last,
  input  logic [BEAT_W-1:0]      v_rdata,

  // K SIDE
  output logic                   k_valid,
  output logic [CHUNK_IDX_W-1:0] k_chunk,
  output logic [CHUNK_W-1:0]     k_data,
  output logic [CHUNK_W-1:0]     q_data,
  output logic                   k_first,
  output logic                   k_last,

  // V SIDE
  output logic                   v_valid,
  output logic [CHUNK_IDX_W-1:0] v_chunk,
  output logic [CHUNK_W-1:0]     v_data,
  output logic [SLOT_W-1:0]      v_slot,
  output logic                   rd_valid,
  output logic [SLOT_W-1:0]      rd_slot,
  output logic [CHUNK_IDX_W-1:0] rd_chunk,

  // STATUS
  output logic                   prefix_done,
  output logic                   busy
);

  localparam int V_DELAY     = CHUNKS * V_LAG;
  localparam int HALF_CHUNKS = CHUNKS / 2;
  localparam int PAIR_W      = SLOT_W - 1;
  localparam logic [CHUNK_IDX_W-1:0] LAST_CHUNK = CHUNK_IDX_W'(CHUNKS - 1);
  localparam logic [CHUNK_IDX_W-1:0] HALF_CHUNK = CHUNK_IDX_W'(HALF_CHUNKS);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    READY,
    PREFIX,
    SUFFIX_WAIT,
    SUFFIX
  } pass_state_t;

  // What an issue slot carries from the K side to the V side besides its valid bits
  typedef struct packed {
    logic                   own;
    logic                   last;
    logic [CHUNK_IDX_W-1:0] chunk;
    logic [SLOT_W-1:0]      slot;
  } step_t;

  pass_state_t             state;
  logic                    suffix_empty;
  logic [7:0]              suffix_last;
  logic [PAIR_W-1:0]       pair;
  logic [CHUNK_IDX_W-1:0]  chunk;
  logic [7:0]              token;
  logic [7:0]              last_token;

  // STAGE A: ISSUE
  // Ring decisions look one cycle ahead: when the operand register holds the last chunk of a
  // token, chunk 0 of the next token arrives in the cycle after, which is when an own-store
  // read issued now returns its data. Both sources then meet stage B in the same cycle.
  logic  ring_join;
  logic  issue_ring;
  logic  issue_own;
  logic  issue_valid;
  logic  stall;
  logic  read_half;
  step_t issue;

  // A read-out operation exists only while hold_join keeps the bank off the ring, so a stall
  // never falls in the cycle of a join. The stall reaches the V side as a bubble in the delay line,
  // behind every ring slot already issued, so it is taken in any state off the ring.
  assign ring_join  = (state == READY) && bc_valid && (bc_chunk == LAST_CHUNK) && !hold_join;
  assign issue_ring = ring_join || (state == PREFIX);
  assign issue_own  = (state == SUFFIX) && !readout_valid;
  assign stall      = readout_valid && (state != PREFIX);
  assign last_token = (state == SUFFIX) ? suffix_last : 8'(PREFIX_TOKENS - 1);
  assign issue_valid = issue_ring || issue_own;
  assign read_half   = chunk[CHUNK_IDX_W-1];

  always_comb begin
    issue.own   = (state == SUFFIX);
    issue.last  = (token == last_token);
    issue.chunk = stall ? readout_chunk : chunk;
    issue.slot  = stall ? readout_slot : {pair, state == SUFFIX};
  end

  // Partials are offered to the merge only while the bank stays off the ring. Once a query is
  // being loaded for the ring the offer is withdrawn, so the merge is never left waiting for a
  // prefix pass.
  assign readout_taken = stall;
  assign window        = ((state == IDLE) && !query_load) || (state == SUFFIX_WAIT) || (state == SUFFIX);
  assign busy          = (state != IDLE);
  assign pass_end      = issue_valid && (chunk == LAST_CHUNK) && issue.last;
  assign pass_end_slot = issue.slot;
  assign query_load    = (state == IDLE) && query_waiting && pair_free;
  assign alloc         = (state == LOAD) && query_loaded;

  // A token is two reads of the macro pair, word 2t at chunk 0 and word 2t+1 halfway
  assign k_read      = issue_own && ((chunk == '0) || (chunk == HALF_CHUNK));
  assign k_read_addr = {token[6:0], read_half};
  assign k_read_last = read_half && issue.last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state        <= IDLE;
      suffix_empty <= 1'b1;
      suffix_last  <= '0;
      pair         <= '0;
      chunk        <= '0;
      token        <= '0;
    end else begin
      if (issue_valid) begin
        chunk <= chunk + 1'b1;
        if (chunk == LAST_CHUNK) begin
          token <= issue.last ? 8'd0 : token + 8'd1;
        end
      end

      case (state)
        IDLE: begin
          if (query_load) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (query_loaded) begin
            state        <= READY;
            suffix_empty <= (query_len == '0);
            suffix_last  <= 8'(query_len - 1'b1);
            pair         <= alloc_pair;
          end
        end
        READY: begin
          if (ring_join) begin
            state <= PREFIX;
          end
        end
        PREFIX: begin
          if (pass_end && suffix_empty) begin
            state <= IDLE;
          end else if (pass_end) begin
            state <= SUFFIX_WAIT;
          end
        end
        SUFFIX_WAIT: begin
          if (k_ready && v_ready) begin
            state <= SUFFIX;
          end
        end
        SUFFIX: begin
          if (pass_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BEAT CHUNKS
  // A read word of the macro pair is one fill beat, half a token
  logic [CHUNK_W-1:0] k_beat_chunks [HALF_CHUNKS];
  logic [CHUNK_W-1:0] v_beat_chunks [HALF_CHUNKS];

  for (genvar c = 0; c < HALF_CHUNKS; c++) begin : g_beat_chunk
    assign k_beat_chunks[c] = k_rdata[c*CHUNK_W +: CHUNK_W];
    assign v_beat_chunks[c] = v_rdata[c*CHUNK_W +: CHUNK_W];
  end

  // STAGE B: OPERANDS
  logic [V_DELAY:0]   line_valid;
  logic [V_DELAY:0]   line_readout;
  step_t              line_step [V_DELAY+1];
  logic               k_operand_valid;
  step_t              k_operand;
  logic               b_first;
  logic [CHUNK_W-1:0] k_own_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      b_first <= 1'b0;
    end else begin
      b_first <= (token == 8'd0);
    end
  end

  assign k_operand_valid = line_valid[0];
  assign k_operand       = line_step[0];
  assign q_select        = k_operand.chunk;
  assign k_own_chunk     = k_beat_chunks[k_operand.chunk[CHUNK_IDX_W-2:0]];

  assign t0_valid = k_operand_valid && !k_operand.own && b_first && (k_operand.chunk == '0);
  assign t0_pair  = k_operand.slot[SLOT_W-1:1];
  assign t0       = bc_token;

  // STAGE C: K SIDE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      k_valid <= 1'b0;
      k_chunk <= '0;
      k_first <= 1'b0;
      k_last  <= 1'b0;
    end else begin
      k_valid <= k_operand_valid;
      k_chunk <= k_operand.chunk;
      k_first <= b_first;
      k_last  <= k_operand.last;
    end
  end

  always_ff @(posedge clk) begin
    k_data <= k_operand.own ? k_own_chunk : bc_k_data;
    q_data <= q_chunk;
  end

  // V-SIDE DELAY LINE
  // Stage B enters the line, so the V side sees every issue slot exactly V_DELAY cycles
  // after the K side and each broadcast V chunk meets the slot of its own token.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      line_valid   <= '0;
      line_readout <= '0;
    end else begin
      line_valid   <= {line_valid[V_DELAY-1:0], issue_valid};
      line_readout <= {line_readout[V_DELAY-1:0], stall};
    end
  end

  always_ff @(posedge clk) begin
    line_step[0] <= issue;
    for (int i = 1; i <= V_DELAY; i++) begin
      line_step[i] <= line_step[i-1];
    end
  end

  // V-SIDE STAGE A: OWN-STORE READ
  logic       v_issue_valid;
  step_t      v_issue;
  logic       v_operand_valid;
  logic       v_operand_readout;
  step_t      v_operand;
  logic [6:0] v_token;
  logic       v_read_half;

  assign v_issue_valid     = line_valid[V_DELAY-1];
  assign v_issue           = line_step[V_DELAY-1];
  assign v_operand_valid   = line_valid[V_DELAY];
  assign v_operand_readout = line_readout[V_DELAY];
  assign v_operand         = line_step[V_DELAY];
  assign v_read_half       = v_issue.chunk[CHUNK_IDX_W-1];
  assign v_read            = v_issue_valid && v_issue.own
                             && ((v_issue.chunk == '0) || (v_issue.chunk == HALF_CHUNK));
  assign v_read_addr       = {v_token, v_read_half};
  assign v_read_last       = v_read_half && v_issue.last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      v_token <= '0;
    end else if (v_read && v_read_half) begin
      v_token <= v_read_last ? 7'd0 : v_token + 7'd1;
    end
  end

  // V-SIDE STAGE C
  logic [CHUNK_W-1:0] v_own_chunk;

  assign v_own_chunk = v_beat_chunks[v_operand.chunk[CHUNK_IDX_W-2:0]];
  assign rd_slot     = v_slot;
  assign rd_chunk    = v_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      v_valid     <= 1'b0;
      rd_valid    <= 1'b0;
      v_chunk     <= '0;
      v_slot      <= '0;
      prefix_done <= 1'b0;
    end else begin
      v_valid     <= v_operand_valid;
      rd_valid    <= v_operand_readout;
      v_chunk     <= v_operand.chunk;
      v_slot      <= v_operand.slot;
      prefix_done <= v_operand_valid && !v_operand.own && v_operand.last
                     && (v_operand.chunk == LAST_CHUNK);
    end
  end

  always_ff @(posedge clk) begin
    v_data <= v_operand.own ? v_own_chunk : bc_v_data;
  end

  // CHECKS
  logic ring_v_live;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ring_v_live <= 1'b0;
    end else if (v_operand_valid && !v_operand.own) begin
      ring_v_live <= !(v_operand.last && v_operand.chunk == LAST_CHUNK);
    end
  end

  a_stall_off_ring : assert property (@(posedge clk) disable iff (!rst_n)
    !stall || state != PREFIX);

  a_readout_meets_no_ring_v : assert property (@(posedge clk) disable iff (!rst_n)
    !v_operand_readout || !ring_v_live);

  a_ring_v_unbroken : assert property (@(posedge clk) disable iff (!rst_n)
    !ring_v_live || (v_operand_valid && !v_operand.own && bc_valid));

  a_ring_k_in_step : assert property (@(posedge clk) disable iff (!rst_n)
    !k_operand_valid || k_operand.own || (bc_valid && bc_chunk == k_operand.chunk));

  a_one_use_per_slot : assert property (@(posedge clk) disable iff (!rst_n)
    !(v_operand_valid && v_operand_readout));

  a_readout_not_held : assert property (@(posedge clk) disable iff (!rst_n)
    !(readout_valid && state == PREFIX));

endmodule
