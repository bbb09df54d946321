// Prefix K and V store, ring address generator and first broadcast register.
module top_prefix
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   prefix_loaded,
  input  logic                   mbist_active,

  // FILL WRITES
  input  logic [3:0]             write_en,           // K0, K1, V0, V1
  input  logic [7:0]             write_addr,
  input  logic [BEAT_W-1:0]      write_data,

  // R1
  output logic                   r1_valid,
  output logic [7:0]             r1_token,
  output logic [CHUNK_IDX_W-1:0] r1_chunk,
  output logic [CHUNK_W-1:0]     r1_k_data,
  output logic [CHUNK_W-1:0]     r1_v_data,

  // MBIST BUS
  input  logic                   mbist_en,
  input  logic                   mbist_we,
  input  logic                   mbist_re,
  input  logic [7:0]             mbist_addr,
  input  logic                   mbist_data,
  input  logic                   mbist_checker,
  output logic [3:0]             mbist_err
);

  localparam int HALF_CHUNKS = CHUNKS / 2;
  localparam logic [7:0] V_START = 8'(PREFIX_TOKENS - V_LAG);

  logic                   ring_run;
  logic                   ring_valid;
  logic [7:0]             ring_token;
  logic [7:0]             ring_v_token;
  logic [CHUNK_IDX_W-1:0] ring_chunk;
  logic                   read_low;                 // K0 and V0
  logic                   read_high;                // K1 and V1
  logic [CHUNK_IDX_W-1:0] next_chunk;
  logic                   token_end;
  logic                   valid_1;
  logic [7:0]             token_1;
  logic [CHUNK_IDX_W-1:0] chunk_1;
  logic [CHUNKS-1:0]      select_1;                 // one-hot chunk select
  logic [CHUNK_W-1:0]     k_chunk;
  logic [CHUNK_W-1:0]     v_chunk;
  logic [3:0]             ring_read;
  logic [7:0]             ring_addr [4];
  logic [BEAT_W-1:0]      read_data [4];

  // RING ADDRESS GENERATOR
  // The ring reads K0 and V0 at chunk 0 and K1 and V1 at the middle chunk.
  // Each read gives half a token, and the macro output holds it until the next read.
  assign ring_run   = prefix_loaded && !mbist_active;
  assign token_end  = (ring_chunk == CHUNK_IDX_W'(CHUNKS - 1));
  assign next_chunk = ring_valid ? ring_chunk + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_run) begin
      ring_valid   <= 1'b0;
      ring_token   <= 8'd0;
      ring_v_token <= V_START;
      ring_chunk   <= '0;
      read_low     <= 1'b0;
      read_high    <= 1'b0;
    end else begin
      ring_valid <= 1'b1;
      ring_chunk <= next_chunk;
      if (ring_valid && token_end) begin
        ring_token   <= ring_token + 8'd1;
        ring_v_token <= ring_v_token + 8'd1;
      end
      read_low  <= (next_chunk == '0);
      read_high <= (next_chunk == CHUNK_IDX_W'(HALF_CHUNKS));
    end
  end

  assign ring_read = {read_high, read_low, read_high, read_low};
  assign ring_addr = '{ring_token, ring_token, ring_v_token, ring_v_token};

  // PREFIX MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x256 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .ce            (ring_read[m] || write_en[m]),
      .we            (write_en[m]),
      .addr          (write_en[m] ? write_addr : ring_addr[m]),
      .wdata         (write_data),
      .rdata         (read_data[m]),
      .mbist_en      (mbist_en),
      .mbist_we      (mbist_we),
      .mbist_re      (mbist_re),
      .mbist_addr    (mbist_addr),
      .mbist_data    (mbist_data),
      .mbist_checker (mbist_checker),
      .mbist_err     (mbist_err[m])
    );
  end

  // MACRO CAPTURE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= ring_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_1  <= ring_token;
    chunk_1  <= ring_chunk;
    select_1 <= CHUNKS'(1) << ring_chunk;
  end

  // R1 WITH CHUNK SELECT
  // The select is one-hot so that each select flop drives one AND-OR input
  // per bit instead of every level of a binary multiplexer.
  always_comb begin
    k_chunk = '0;
    v_chunk = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      if (c < HALF_CHUNKS) begin
        k_chunk = k_chunk | ({CHUNK_W{select_1[c]}} & read_data[0][CHUNK_W*c +: CHUNK_W]);
        v_chunk = v_chunk | ({CHUNK_W{select_1[c]}} & read_data[2][CHUNK_W*c +: CHUNK_W]);
      end else begin
        k_chunk = k_chunk | ({CHUNK_W{select_1[c]}}
                             & read_data[1][CHUNK_W*(c - HALF_CHUNKS) +: CHUNK_W]);
        v_chunk = v_chunk | ({CHUNK_W{select_1[c]}}
                             & read_data[3][CHUNK_W*(c - HALF_CHUNKS) +: CHUNK_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    r1_token  <= token_1;
    r1_chunk  <= chunk_1;
    r1_k_data <= k_chunk;
    r1_v_data <= v_chunk;
  end

  // CHECKS
  for (genvar m = 0; m < 4; m++) begin : g_check
    a_ring_write_apart : assert property (@(posedge clk) disable iff (!rst_n)
      !(ring_read[m] && write_en[m]));
  end

endmodule
