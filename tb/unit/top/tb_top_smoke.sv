`timescale 1ns / 1ps

module tb_top_smoke;
  import attn_pkg::*;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT  = 4'b1001;
  localparam int         CASE_WORDS     = 1024;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;
  always #1.0 hclk = ~hclk;
  always #10.0 tck = ~tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  logic                    fill_tvalid = 1'b0;
  logic                    fill_tready;
  logic [BEAT_W-1:0]       fill_tdata = '0;
  logic                    fill_tlast = 1'b0;
  logic [FILL_DEST_W-1:0]  fill_tdest = '0;
  logic                    query_tvalid = 1'b0;
  logic                    query_tready;
  logic [BEAT_W-1:0]       query_tdata = '0;
  logic                    query_tlast = 1'b0;
  logic [1:0]              query_tdest = '0;
  logic [TAG_W-1:0]        query_tid = '0;
  logic [QUERY_USER_W-1:0] query_tuser = '0;
  logic                    res_tvalid;
  logic                    res_tready = 1'b1;
  logic [BEAT_W-1:0]       res_tdata;
  logic                    res_tlast;
  logic [TAG_W-1:0]        res_tid;
  logic [RES_USER_W-1:0]   res_tuser;
  logic                    hsel = 1'b0;
  logic [11:0]             haddr = '0;
  logic [1:0]              htrans = '0;
  logic                    hwrite = 1'b0;
  logic [2:0]              hsize = 3'd2;
  logic [31:0]             hwdata = '0;
  logic                    hready;
  logic                    hreadyout;
  logic [31:0]             hrdata;
  logic                    hresp;
  logic                    irq;
  logic                    tms = 1'b1;
  logic                    tdi = 1'b0;
  logic                    tdo;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [31:0]             scan_in = '0;
  logic [31:0]             scan_out;

  assign hready = hreadyout;

  attn_top dut (.*);

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // STREAM DRIVERS
  // A fill beat leaves TVALID high, so consecutive calls stream one beat a cycle.
  task automatic fill_beat(input logic [FILL_DEST_W-1:0] dest, input logic last,
                           input logic [BEAT_W-1:0] data);
    @(negedge clk);
    fill_tvalid = 1'b1;
    fill_tdest  = dest;
    fill_tlast  = last;
    fill_tdata  = data;
    @(posedge clk);
    while (!fill_tready) begin
      @(posedge clk);
    end
  endtask

  task automatic fill_stop();
    @(negedge clk);
    fill_tvalid = 1'b0;
  endtask

  task automatic query_beat(input logic [1:0] bank, input logic [7:0] tag, input logic [8:0] user,
                            input logic last, input logic [BEAT_W-1:0] data);
    @(negedge clk);
    query_tvalid = 1'b1;
    query_tdest  = bank;
    query_tid    = tag;
    query_tuser  = user;
    query_tlast  = last;
    query_tdata  = data;
    @(posedge clk);
    while (!query_tready) begin
      @(posedge clk);
    end
    @(negedge clk);
    query_tvalid = 1'b0;
  endtask

  // CASE FILES
  logic [BEAT_W-1:0] prefix_words [2 * 2 * PREFIX_TOKENS];
  logic [BEAT_W-1:0] case_empty [CASE_WORDS];     // case_b0, S = 0
  logic [BEAT_W-1:0] case_short [CASE_WORDS];     // case_b3, S = 3
  logic [BEAT_W-1:0] case_long [CASE_WORDS];      // case_b128, S = 128
  string             cases_dir;

  function automatic logic [BEAT_W-1:0] case_word(input int index, input int position);
    case (index)
      0:       return case_empty[position];
      1:       return case_short[position];
      default: return case_long[position];
    endcase
  endfunction

  function automatic int case_length(input int index);
    return int'(case_word(index, 0) & 256'hff);
  endfunction

  task automatic send_query(input int index, input logic [1:0] bank, input logic [7:0] tag);
    logic [8:0] user;
    user = {1'b0, 8'(case_length(index))};
    query_beat(bank, tag, user, 1'b0, case_word(index, 1));
    query_beat(bank, tag, user, 1'b1, case_word(index, 2));
  endtask

  task automatic send_suffix(input int index, input logic [1:0] bank);
    int beats;
    beats = 2 * case_length(index);
    for (int kv = 0; kv < 2; kv++) begin
      for (int b = 0; b < beats; b++) begin
        fill_beat({1'b0, 1'b0, kv[0], bank}, b == beats - 1, case_word(index, 3 + kv * beats + b));
      end
    end
  endtask

  // RESULT CHECKER
  int results_seen = 0;
  int result_beat = 0;
  int result_case [256];
  logic [BEAT_W-1:0] result_data [4];

  always @(posedge clk) begin
    if (res_tvalid && res_tready) begin
      result_data[result_beat] = res_tdata;
      if (res_tlast != (result_beat == 3)) begin
        fail("res_tlast not on the fourth beat");
      end
      if (result_beat == 3) begin
        check_result(res_tid, res_tuser);
        result_beat = 0;
      end else begin
        result_beat++;
      end
    end
  end

  task automatic check_result(input logic [7:0] tag, input logic [15:0] user);
    int   index;
    int   length;
    int   table_base;
    int   row;
    logic [7:0] t0;
    index      = result_case[tag];
    length     = case_length(index);
    table_base = 3 + 4 * length;
    t0         = user[7:0];
    row        = int'((case_word(index, table_base + t0 / 32) >> (8 * (t0 % 32))) & 256'hff);
    results_seen++;
    $display("  result tag %0d bank %0d t0 %0d status %02x", tag, user[10:9], t0, user[15:8]);
    if (user[11] != (length == 0) || user[15:12] != 4'd0) begin
      fail($sformatf("res_tuser %04x wrong for tag %0d", user, tag));
    end
    for (int beat = 0; beat < 4; beat++) begin
      if (result_data[beat] !== case_word(index, table_base + 8 + 4 * row + beat)) begin
        fail($sformatf("tag %0d beat %0d differs from the model at t0 %0d", tag, beat, t0));
      end
    end
  endtask

  // AHB-LITE
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(posedge hclk);
    while (!hready) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (!hreadyout) begin
      @(posedge hclk);
    end
    data = hrdata;
    if (hresp) begin
      fail($sformatf("AHB read of %03x ended with ERROR", address));
    end
  endtask

  // TAP
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_shift(input logic ir, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    if (ir) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // TEST SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] ignored;
    int          start;
    int          fill_start;

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    $readmemh({cases_dir, "/prefix_b.hex"}, prefix_words);
    $readmemh({cases_dir, "/case_b0.hex"}, case_empty);
    $readmemh({cases_dir, "/case_b3.hex"}, case_short);
    $readmemh({cases_dir, "/case_b128.hex"}, case_long);
    if (case_length(0) != 0 || case_length(1) != 3 || case_length(2) != 128) begin
      $display("FAIL tb_top_smoke: case files not found in %s", cases_dir);
      $finish;
    end

    // Resets together, released in their own clocks
    repeat (20) @(posedge clk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;
    repeat (10) @(posedge clk);

    $display("TEST identification");
    ahb_read(12'h000, value);
    if (value !== PART_ID) begin
      fail($sformatf("ID register %08x", value));
    end
    tap_shift(1'b0, 32, '0, value);
    if (value !== IDCODE) begin
      fail($sformatf("IDCODE %08x", value));
    end

    $display("TEST prefix fill and three queries");
    start = cycle;
    for (int b = 0; b < 4 * PREFIX_TOKENS; b++) begin
      fill_beat({1'b1, 1'b0, (b >= 2 * PREFIX_TOKENS), 2'd0}, (b % 512) == 511, prefix_words[b]);
    end
    fill_stop();
    $display("  prefix fill: 1024 beats in %0d cycles", cycle - start);
    ahb_read(12'h004, value);
    if (value[1:0] !== 2'b01) begin
      fail($sformatf("STATUS %08x after the prefix fill", value));
    end
    result_case[8'h51] = 0;
    result_case[8'h52] = 1;
    result_case[8'h53] = 2;
    send_query(0, 2'd1, 8'h51);
    send_query(1, 2'd2, 8'h52);
    send_query(2, 2'd3, 8'h53);
    send_suffix(1, 2'd2);
    fill_stop();
    fill_start = cycle;
    send_suffix(2, 2'd3);
    fill_stop();
    $display("  suffix fill to one bank: 512 beats in %0d cycles", cycle - fill_start);
    if (cycle - fill_start > 512 * 3 / 2 + 16) begin
      fail("suffix fill slower than two beats in three cycles");
    end
    while (results_seen < 3 && cycle - start < 30000) begin
      @(posedge clk);
    end
    if (results_seen != 3) begin
      fail("results missing");
    end
    ahb_read(12'h010, value);
    if (value !== 32'd3) begin
      fail($sformatf("RESULTS counter %0d", value));
    end

    $display("TEST MBIST through the TAP");
    repeat (200) @(posedge clk);
    tap_shift(1'b1, 4, {28'd0, IR_MBIST_START}, ignored);
    tap_shift(1'b0, 1, 32'd1, ignored);
    tap_shift(1'b1, 4, {28'd0, IR_MBIST_STAT}, ignored);
    value = '0;
    for (int poll = 0; poll < 100 && !value[16]; poll++) begin
      tap_shift(1'b0, 32, '0, value);
    end
    $display("  MBIST_STAT %08x, %0d core cycles", value, value[15:0]);
    if (!value[16] || !value[17] || value[22:18] != 5'd0) begin
      fail("MBIST did not pass");
    end
    ahb_read(12'h004, value);
    if (value[0] !== 1'b0) begin
      fail("prefix still loaded after MBIST");
    end

    if (errors == 0) begin
      $display("PASS tb_top_smoke");
    end else begin
      $display("FAIL tb_top_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL tb_top_smoke: timeout");
    $finish;
  end

endmodule
