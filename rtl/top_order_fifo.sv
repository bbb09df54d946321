// Bank order of accepted queries that still owe a suffix fill.
module top_order_fifo #(
  parameter int DEPTH = 128
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] bank,
  input  logic       pop,
  output logic       empty,
  output logic [1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [1:0]       entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_kept;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= bank;
    end
  end

  assign count_kept = count + (PTR_W + 1)'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr  <= pop ? read_ptr + 1'b1 : read_ptr;
      count     <= pop ? count_kept - 1'b1 : count_kept;
    end
  end

  assign empty = (count == '0);
  assign head  = entry[read_ptr];

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && (count == (PTR_W + 1)'(DEPTH))));
  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && empty));

endmodule
