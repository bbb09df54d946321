// Suffix K and V stores of a bank, with the fill buffer and the fill limits.
module bank_suffix_store
  import attn_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              test_mode,

  // FILL BEATS
  input  logic              beat_valid,
  input  logic              beat_kv,
  input  logic [7:0]        beat_addr,
  input  logic              beat_last,
  input  logic [BEAT_W-1:0] beat_data,
  output logic              fill_credit,
  output logic [7:0]        fill_k_limit,
  output logic [7:0]        fill_v_limit,

  // PASS READS
  input  logic              k_read,
  input  logic [7:0]        k_read_addr,
  input  logic              k_read_last,
  output logic [BEAT_W-1:0] k_rdata,
  input  logic              v_read,
  input  logic [7:0]        v_read_addr,
  input  logic              v_read_last,
  output logic [BEAT_W-1:0] v_rdata,
  output logic              k_ready,
  output logic              v_ready,
  output logic              busy,

  // MBIST BUS
  input  logic              mbist_en,
  input  logic              mbist_we,
  input  logic              mbist_re,
  input  logic [7:0]        mbist_addr,
  input  logic              mbist_data,
  input  logic              mbist_checker,
  output logic              mbist_err
);

  localparam int FILL_DEPTH = 5;                  // one entry per fill credit of the top
  localparam int HALF_W     = BEAT_W / 2;

  // FILL BUFFER
  logic [BEAT_W-1:0] buffer_data [FILL_DEPTH];
  logic [7:0]        buffer_addr [FILL_DEPTH];
  logic              buffer_kv   [FILL_DEPTH];
  logic              buffer_last [FILL_DEPTH];
  logic [2:0]        push_index;
  logic [2:0]        pop_index;
  logic [2:0]        buffer_count;
  logic              packet_open;
  logic              head_valid;
  logic              head_kv;
  logic [7:0]        head_addr;
  logic              head_last;
  logic [BEAT_W-1:0] head_data;
  logic              pop;

  assign head_valid = (buffer_count != 3'd0);
  assign head_kv    = buffer_kv[pop_index];
  assign head_addr  = buffer_addr[pop_index];
  assign head_last  = buffer_last[pop_index];
  assign head_data  = buffer_data[pop_index];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      push_index   <= '0;
      pop_index    <= '0;
      buffer_count <= '0;
      packet_open  <= 1'b0;
      fill_credit  <= 1'b0;
    end else begin
      if (beat_valid) begin
        push_index  <= (push_index == 3'(FILL_DEPTH - 1)) ? 3'd0 : push_index + 3'd1;
        packet_open <= ~beat_last;
      end
      if (pop) begin
        pop_index <= (pop_index == 3'(FILL_DEPTH - 1)) ? 3'd0 : pop_index + 3'd1;
      end
      buffer_count <= buffer_count + beat_valid - pop;
      fill_credit  <= pop;
    end
  end

  for (genvar e = 0; e < FILL_DEPTH; e++) begin : g_entry
    logic              entry_clock;
    logic [BEAT_W-1:0] data;
    logic [7:0]        addr;
    logic              kv;
    logic              last;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_valid && push_index == 3'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= beat_data;
      addr <= beat_addr;
      kv   <= beat_kv;
      last <= beat_last;
    end

    assign buffer_data[e] = data;
    assign buffer_addr[e] = addr;
    assign buffer_kv[e]   = kv;
    assign buffer_last[e] = last;
  end

  // STORES
  // Index 0 is the K store and index 1 the V store. Each has its own owner and read pointer.
  logic              read      [2];
  logic [7:0]        read_addr [2];
  logic              read_last [2];
  logic [BEAT_W-1:0] rdata     [2];
  logic              write     [2];
  logic [7:0]        limit     [2];
  logic              ready     [2];
  logic [1:0]        pending   [2];
  logic [3:0]        macro_err;

  assign read[0]      = k_read;
  assign read_addr[0] = k_read_addr;
  assign read_last[0] = k_read_last;
  assign read[1]      = v_read;
  assign read_addr[1] = v_read_addr;
  assign read_last[1] = v_read_last;

  // A pass read wins the macro pair, and the fill beat waits in the buffer
  assign write[0] = head_valid & ~head_kv & ~k_read;
  assign write[1] = head_valid & head_kv & ~v_read;
  assign pop      = write[0] | write[1];

  for (genvar s = 0; s < 2; s++) begin : g_store
    logic [1:0] written;
    logic [1:0] passes_read;
    logic       reading;
    logic [7:0] read_tokens;
    logic [1:0] written_next;
    logic [1:0] passes_next;
    logic       reading_next;
    logic [7:0] tokens_next;
    logic [1:0] pending_next;
    logic [7:0] store_limit;
    logic       macro_ce;
    logic       macro_we;
    logic [7:0] macro_addr;

    // OWNERSHIP
    // The limit is formed from next-state values so that it already refers to the next
    // packet in the cycle when the last credit of a packet leaves the bank.
    assign written_next = written + {1'b0, write[s] & head_last};
    assign passes_next  = passes_read + {1'b0, read[s] & read_last[s]};
    assign reading_next = read[s] ? ~read_last[s] : reading;
    assign pending_next = written_next - passes_next;
    assign pending[s]   = written - passes_read;
    assign ready[s]     = (pending[s] > {1'b0, reading});
    assign limit[s]     = store_limit;

    always_comb begin
      tokens_next = read_tokens;
      if (read[s] && read_last[s]) begin
        tokens_next = 8'd0;
      end else if (read[s] && read_addr[s][0]) begin
        tokens_next = {1'b0, read_addr[s][7:1]} + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        written     <= '0;
        passes_read <= '0;
        reading     <= 1'b0;
        read_tokens <= '0;
        store_limit <= 8'(SUFFIX_MAX);
      end else begin
        written     <= written_next;
        passes_read <= passes_next;
        reading     <= reading_next;
        read_tokens <= tokens_next;
        if (pending_next == 2'd0) begin
          store_limit <= 8'(SUFFIX_MAX);
        end else if (pending_next == 2'd1 && reading_next) begin
          store_limit <= tokens_next;
        end else begin
          store_limit <= 8'd0;
        end
      end
    end

    // MACRO PAIR
    assign macro_ce   = read[s] | write[s];
    assign macro_we   = write[s];
    assign macro_addr = write[s] ? head_addr : read_addr[s];

    for (genvar m = 0; m < 2; m++) begin : g_macro
      sram_256x128 u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .ce            (macro_ce),
        .we            (macro_we),
        .addr          (macro_addr),
        .wdata         (head_data[m*HALF_W +: HALF_W]),
        .rdata         (rdata[s][m*HALF_W +: HALF_W]),
        .mbist_en      (mbist_en),
        .mbist_we      (mbist_we),
        .mbist_re      (mbist_re),
        .mbist_addr    (mbist_addr),
        .mbist_data    (mbist_data),
        .mbist_checker (mbist_checker),
        .mbist_err     (macro_err[2*s+m])
      );
    end

    // CHECKS
    a_fill_behind_read : assert property (@(posedge clk) disable iff (!rst_n)
      !write[s] || pending[s] == 2'd0
      || (pending[s] == 2'd1 && reading && {1'b0, head_addr[7:1]} < read_tokens));

    a_fill_within_limit : assert property (@(posedge clk) disable iff (!rst_n)
      !beat_valid || beat_kv != 1'(s) || {1'b0, beat_addr[7:1]} < store_limit);

    a_two_owners : assert property (@(posedge clk) disable iff (!rst_n)
      pending[s] <= 2'd2);
  end

  assign fill_k_limit = limit[0];
  assign fill_v_limit = limit[1];
  assign k_rdata      = rdata[0];
  assign v_rdata      = rdata[1];
  assign k_ready      = ready[0];
  assign v_ready      = ready[1];
  assign busy         = head_valid | packet_open | (pending[0] != 2'd0) | (pending[1] != 2'd0);
  assign mbist_err    = |macro_err;

  a_buffer_credit : assert property (@(posedge clk) disable iff (!rst_n)
    !beat_valid || buffer_count < 3'(FILL_DEPTH));

endmodule
