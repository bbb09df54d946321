// BF16 result buffer and the res_t* stream master.
module top_egress
  import attn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ELEMENTS FROM THE MERGE
  input  logic                  merge_valid,
  input  logic [15:0]           merge_data,
  input  logic [TAG_W-1:0]      merge_tag,
  input  logic [7:0]            merge_t0,
  input  logic [1:0]            merge_bank,
  input  logic                  merge_empty,
  output logic                  egress_free,

  // RESULT STREAM
  output logic                  res_tvalid,
  input  logic                  res_tready,
  output logic [BEAT_W-1:0]     res_tdata,
  output logic                  res_tlast,
  output logic [TAG_W-1:0]      res_tid,
  output logic [RES_USER_W-1:0] res_tuser,

  // EVENTS
  output logic                  ev_result,
  output logic                  ev_nan
);

  localparam int PER_BEAT   = BEAT_W / 16;                 // BF16 elements per beat
  localparam int BEATS      = DIM / PER_BEAT;
  localparam int ELEMENT_W  = $clog2(DIM);
  localparam int BEAT_IDX_W = $clog2(BEATS);

  // Beat 0 of the buffer drives res_tdata, and each accepted beat moves the
  // rest down by one, so the port stays a plain register.
  logic [BEAT_W-1:0]     beat_q [BEATS];
  logic [ELEMENT_W-1:0]  element_q;
  logic [BEAT_IDX_W-1:0] sent_q;
  logic                  nan_q;
  logic                  element_nan;
  logic                  handshake;
  logic                  result_full;

  assign element_nan = (merge_data[14:7] == 8'hff) && (merge_data[6:0] != 7'd0);
  assign handshake   = res_tvalid && res_tready;
  assign result_full = merge_valid && (element_q == ELEMENT_W'(DIM - 1));

  // BUFFER
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int slot = 0; slot < PER_BEAT; slot++) begin
        if (merge_valid && (element_q == ELEMENT_W'(beat * PER_BEAT + slot))) begin
          beat_q[beat][16*slot +: 16] <= merge_data;
        end
      end
    end
    if (handshake) begin
      for (int beat = 0; beat < BEATS - 1; beat++) begin
        beat_q[beat] <= beat_q[beat + 1];
      end
    end
  end

  assign res_tdata = beat_q[0];

  // FILL AND SEND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_q   <= '0;
      sent_q      <= '0;
      nan_q       <= 1'b0;
      egress_free <= 1'b1;
      res_tvalid  <= 1'b0;
      res_tlast   <= 1'b0;
      ev_result   <= 1'b0;
      ev_nan      <= 1'b0;
    end else begin
      ev_result <= handshake && res_tlast;
      ev_nan    <= handshake && res_tlast && res_tuser[8];

      if (merge_valid) begin
        element_q   <= element_q + 1'b1;
        egress_free <= 1'b0;
        nan_q       <= (nan_q && (element_q != '0)) || element_nan;
      end

      if (result_full) begin
        res_tvalid <= 1'b1;
        res_tlast  <= 1'b0;
        sent_q     <= '0;
      end else if (handshake) begin
        sent_q    <= sent_q + 1'b1;
        res_tlast <= (sent_q == BEAT_IDX_W'(BEATS - 2));
        if (res_tlast) begin
          res_tvalid  <= 1'b0;
          egress_free <= 1'b1;
        end
      end
    end
  end

  // The header is stable while the merge runs, so it is taken with the last element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tid   <= '0;
      res_tuser <= '0;
    end else if (result_full) begin
      res_tid   <= merge_tag;
      res_tuser <= {4'd0, merge_empty, merge_bank, nan_q || element_nan, merge_t0};
    end
  end

  // ASSERTIONS
  a_fill_not_sending : assert property (@(posedge clk) disable iff (!rst_n) !(merge_valid && res_tvalid));

endmodule
