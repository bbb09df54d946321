// Broadcast register R2 in the spine, driving all four banks.
module top_broadcast
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   r1_valid,
  input  logic [7:0]             r1_token,
  input  logic [CHUNK_IDX_W-1:0] r1_chunk,
  input  logic [CHUNK_W-1:0]     r1_k_data,
  input  logic [CHUNK_W-1:0]     r1_v_data,

  output logic                   bc_valid,
  output logic [7:0]             bc_token,
  output logic [CHUNK_IDX_W-1:0] bc_chunk,
  output logic [CHUNK_W-1:0]     bc_k_data,
  output logic [CHUNK_W-1:0]     bc_v_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_token  <= r1_token;
    bc_chunk  <= r1_chunk;
    bc_k_data <= r1_k_data;
    bc_v_data <= r1_v_data;
  end

endmodule
