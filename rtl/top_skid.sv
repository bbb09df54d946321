// Registered stream port with a small skid FIFO and a registered TREADY.
module top_skid #(
  parameter int DATA_W = 8,
  parameter int CTRL_W = 1,
  parameter int DEPTH  = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              hold,        // keep TREADY low

  // STREAM PORT
  input  logic              port_valid,
  input  logic [CTRL_W-1:0] port_ctrl,
  input  logic [DATA_W-1:0] port_data,
  output logic              port_ready,

  // FIFO HEAD
  output logic              head_valid,
  output logic [CTRL_W-1:0] head_ctrl,   // straight from flops
  output logic [DATA_W-1:0] head_data,
  output logic [2:0]        count,
  input  logic              pop,
  output logic              idle
);

  localparam int PTR_W = $clog2(DEPTH);

  logic              beat_valid_q;
  logic              beat_ready_q;
  logic [CTRL_W-1:0] beat_ctrl_q;
  logic [DATA_W-1:0] beat_data_q;
  logic              beat_in;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [2:0]        count_plain;
  logic [2:0]        count_next;
  logic [PTR_W-1:0]  read_step;
  logic [DATA_W-1:0] entry_data [DEPTH];
  logic [CTRL_W-1:0] entry_ctrl [DEPTH];

  // PORT REGISTER
  // The port register loads every cycle and the acceptance is worked out one
  // cycle later, so no gate sits between the pins and the first flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_ready_q <= 1'b0;
    end else begin
      beat_valid_q <= port_valid;
      beat_ready_q <= port_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_ctrl_q <= port_ctrl;
    beat_data_q <= port_data;
  end

  assign beat_in = beat_valid_q & beat_ready_q;

  // DATA STORAGE
  // Every entry has its own clock gate, so no entry needs a load multiplexer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [DATA_W-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_in && (write_ptr == PTR_W'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data_q;
    end

    assign entry_data[i] = data;
  end

  assign head_data = entry_data[read_ptr];

  // CONTROL STORAGE
  // The control fields shift towards entry 0, so the decision logic reads the
  // head from flops and not through the read multiplexer. Both outcomes are
  // formed first and pop only picks one, because pop arrives late.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [CTRL_W-1:0] kept;
      logic [CTRL_W-1:0] shifted;
      kept    = (beat_in && (count == 3'(i))) ? beat_ctrl_q : entry_ctrl[i];
      shifted = (beat_in && (count == 3'(i + 1))) ? beat_ctrl_q
                : ((i + 1 < DEPTH) ? entry_ctrl[(i + 1) % DEPTH] : entry_ctrl[i]);
      entry_ctrl[i] <= pop ? shifted : kept;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_ctrl  = entry_ctrl[0];

  // POINTERS
  assign count_plain = count + 3'(beat_in);
  assign count_next  = pop ? count_plain - 3'd1 : count_plain;
  assign read_step   = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= 3'd0;
    end else begin
      if (beat_in) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      read_ptr <= pop ? read_step : read_ptr;
      count    <= count_next;
    end
  end

  // READY
  // Two more beats can land after this decision: one accepted in the current
  // cycle and one in the next, so room for both is kept free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= !hold && ((count_next + 3'(port_ready)) < 3'(DEPTH));
    end
  end

  assign idle = !beat_in && (count == 3'd0);

  // CHECKS
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) count_next <= 3'(DEPTH));
  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
