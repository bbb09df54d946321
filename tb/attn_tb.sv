`timescale 1ns/1ps

module attn_tb;

  import attn_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] REG_RESULTS    = 12'h010;
  localparam logic [11:0] REG_QUERIES    = 12'h014;

  localparam int IRQ_NAN           = 0;
  localparam int IRQ_FILL_ORDER    = 1;
  localparam int IRQ_QUERY_LEN     = 2;
  localparam int IRQ_MBIST_DONE    = 3;
  localparam int IRQ_PREFIX_LOADED = 4;

  localparam int STATUS_LOADED    = 0;
  localparam int STATUS_BATCH     = 1;
  localparam int STATUS_FILL_OPEN = 2;
  localparam int STATUS_RUNNING   = 7;
  localparam int STATUS_DONE      = 8;
  localparam int STATUS_PASS      = 9;

  localparam logic [31:0] EXPECTED_ID     = {16'ha770, 8'd1, 8'(LANES)};
  localparam logic [31:0] EXPECTED_IDCODE = 32'h1a770001;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT  = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [3:0] IR_CAPTURE     = 4'b0101;

  // MINIMUM RESET LENGTHS
  localparam int CORE_RESET_CYCLES = 16;         // clk
  localparam int FABRIC_RESET_CYCLES = 4;        // hclk
  localparam int TAP_RESET_CYCLES = 8;           // clk

  // PREFIX BLOCKS
  localparam int PREFIX_A = 0;
  localparam int PREFIX_B = 1;
  localparam int PREFIX_N = 2;
  localparam int PREFIX_T = 3;
  localparam int PREFIX_COUNT = 4;

  // The five controllers run 20 operations on each of 256 words, the last
  // compare drains for three cycles, and start and done each pass a register
  // into and out of the banks, so a clean run has an exact length.
  localparam int MBIST_CYCLES = 20 * 256 + 3 + 3;

  // CLOCKS AND RESETS

  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit   tck_enable = 1'b1;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.37;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The three clocks start at odd offsets so that no two edges coincide
  initial begin
    #0.71;
    forever #(period_ns) hclk = ~hclk;
  end

  // tck stops low when tck_enable falls
  initial begin
    #3.3;
    forever begin
      #(10.0 * period_ns);
      if (tck_enable || tck) begin
        tck = ~tck;
      end
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST

  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [255:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic [4:0]   fill_tdest = '0;
  logic         query_tvalid = 1'b0;
  logic         query_tready;
  logic [255:0] query_tdata = '0;
  logic         query_tlast = 1'b0;
  logic [1:0]   query_tdest = '0;
  logic [7:0]   query_tid = '0;
  logic [8:0]   query_tuser = '0;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic [255:0] res_tdata;
  logic         res_tlast;
  logic [7:0]   res_tid;
  logic [15:0]  res_tuser;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [31:0]  scan_out;

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign hready = hreadyout;

  attn_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_tvalid  (fill_tvalid),
    .fill_tready  (fill_tready),
    .fill_tdata   (fill_tdata),
    .fill_tlast   (fill_tlast),
    .fill_tdest   (fill_tdest),
    .query_tvalid (query_tvalid),
    .query_tready (query_tready),
    .query_tdata  (query_tdata),
    .query_tlast  (query_tlast),
    .query_tdest  (query_tdest),
    .query_tid    (query_tid),
    .query_tuser  (query_tuser),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .res_tid      (res_tid),
    .res_tuser    (res_tuser),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .irq          (irq),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  // STREAM RULES

  axis_check u_fill_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (fill_tvalid),
    .tready (fill_tready),
    .tdata  (fill_tdata),
    .tlast  (fill_tlast),
    .tid    (8'd0),
    .tuser  (16'd0),
    .tdest  (fill_tdest)
  );

  axis_check u_query_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (query_tvalid),
    .tready (query_tready),
    .tdata  (query_tdata),
    .tlast  (query_tlast),
    .tid    (query_tid),
    .tuser  ({7'd0, query_tuser}),
    .tdest  ({3'd0, query_tdest})
  );

  axis_check u_result_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (res_tvalid),
    .tready (res_tready),
    .tdata  (res_tdata),
    .tlast  (res_tlast),
    .tid    (res_tid),
    .tuser  (res_tuser),
    .tdest  (5'd0)
  );

  // ERRORS AND RANDOM NUMBERS

  int     errors = 0;
  bit     finished = 1'b0;
  int     request_count = 0;
  int     results_checked = 0;
  longint watchdog_cycles = 400000;

  // The caller never returns, so nothing runs on after the verdict
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("attn_tb: %0d queries sent, %0d results checked", request_count, results_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 12) begin
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  int unsigned random_state = 32'h1234567;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // CASE DATA

  localparam int CASE_WORDS = 2048;
  localparam int CASE_SLOTS = 64;
  localparam int PREFIX_WORDS = 1024;

  logic [255:0] case_mem [CASE_SLOTS * CASE_WORDS];
  logic [255:0] prefix_mem [PREFIX_COUNT * PREFIX_WORDS];
  string        case_names [$];

  task automatic load_prefixes();
    $readmemh("tests/cases/prefix_a.hex", prefix_mem, PREFIX_A * PREFIX_WORDS);
    $readmemh("tests/cases/prefix_b.hex", prefix_mem, PREFIX_B * PREFIX_WORDS);
    $readmemh("tests/cases/prefix_n.hex", prefix_mem, PREFIX_N * PREFIX_WORDS);
    $readmemh("tests/cases/prefix_t.hex", prefix_mem, PREFIX_T * PREFIX_WORDS);
  endtask

  // Word 0 of a case holds S [7:0], the prefix [15:8] and the file length [31:16]
  task automatic load_case(input string name, output int slot);
    int base;
    int words;

    foreach (case_names[i]) begin
      if (case_names[i] == name) begin
        slot = i;
        return;
      end
    end
    slot = case_names.size();
    if (slot == CASE_SLOTS) begin
      fail("too many distinct cases in one run");
      finish_run();
    end
    case_names.push_back(name);
    base = slot * CASE_WORDS;
    for (int w = 0; w < CASE_WORDS; w++) begin
      case_mem[base + w] = '1;
    end
    $readmemh({"tests/cases/case_", name, ".hex"}, case_mem, base);
    words = int'(case_mem[base][31:16]);
    if (words < 15 || words > CASE_WORDS || case_mem[base + words - 1] == '1) begin
      fail($sformatf("case file for %s is missing or short", name));
      finish_run();
    end
  endtask

  function automatic int case_length(input int slot);
    return int'(case_mem[slot * CASE_WORDS][7:0]);
  endfunction

  function automatic int case_prefix(input int slot);
    return int'(case_mem[slot * CASE_WORDS][15:8]);
  endfunction

  function automatic logic [255:0] case_query(input int slot, input int half);
    return case_mem[slot * CASE_WORDS + 1 + half];
  endfunction

  function automatic logic [255:0] case_suffix(input int slot, input bit kv, input int beat);
    return case_mem[slot * CASE_WORDS + 3 + (kv ? 2 * case_length(slot) : 0) + beat];
  endfunction

  // Distinct result rows are stored once, behind a table of one row number per t0
  function automatic logic [255:0] case_result(input int slot, input int t0, input int beat);
    int table_base;
    int row;

    table_base = slot * CASE_WORDS + 3 + 4 * case_length(slot);
    row = int'(case_mem[table_base + t0 / 32][8 * (t0 % 32) +: 8]);
    return case_mem[table_base + 8 + 4 * row + beat];
  endfunction

  function automatic bit case_has_nan(input int slot, input int t0);
    logic [255:0] word;
    logic [15:0]  code;

    for (int beat = 0; beat < 4; beat++) begin
      word = case_result(slot, t0, beat);
      for (int i = 0; i < 16; i++) begin
        code = word[16 * i +: 16];
        if (code[14:7] == 8'hff && code[6:0] != 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // FILL DRIVER

  typedef struct {
    bit         suffix;
    int         source;          // prefix number, or case slot of a suffix
    bit         kv;
    int         beats;
    logic [4:0] dest;
  } fill_packet_t;

  fill_packet_t fill_queue [$];
  int           fill_beat = 0;
  int           fill_gap = 0;
  int           fill_gap_percent = 0;
  bit           fill_hold = 1'b0;

  function automatic logic [255:0] fill_word(input fill_packet_t packet, input int beat);
    if (packet.suffix) begin
      return case_suffix(packet.source, packet.kv, beat);
    end
    return prefix_mem[packet.source * PREFIX_WORDS + (packet.kv ? 512 : 0) + beat];
  endfunction

  always @(posedge clk) begin
    if (rst_n && fill_tvalid && fill_tready && fill_queue.size() > 0) begin
      fill_beat++;
      if (fill_beat == fill_queue[0].beats) begin
        void'(fill_queue.pop_front());
        fill_beat = 0;
      end
      if (random_below(100) < fill_gap_percent) begin
        fill_gap = 1 + random_below(6);
      end
    end

    if (fill_tvalid && !fill_tready) begin
      fill_tvalid <= 1'b1;
    end else if (fill_gap > 0) begin
      fill_gap--;
      fill_tvalid <= 1'b0;
    end else if (!fill_hold && fill_queue.size() > 0) begin
      fill_tvalid <= 1'b1;
      fill_tdata <= fill_word(fill_queue[0], fill_beat);
      fill_tlast <= (fill_beat == fill_queue[0].beats - 1);
      fill_tdest <= fill_queue[0].dest;
    end else begin
      fill_tvalid <= 1'b0;
    end
  end

  // QUERY DRIVER

  typedef struct {
    int         slot;
    logic [1:0] bank;
    logic [7:0] tag;
    logic [8:0] user;
  } query_item_t;

  query_item_t query_queue [$];
  int          query_half = 0;
  int          query_gap = 0;
  int          query_gap_percent = 0;
  longint      first_query_cycle = -1;
  longint      query_accept_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && query_tvalid && query_tready && query_queue.size() > 0) begin
      if (first_query_cycle < 0) begin
        first_query_cycle = cycle;
      end
      if (query_accept_cycle < 0) begin
        query_accept_cycle = cycle;
      end
      if (query_half == 1) begin
        void'(query_queue.pop_front());
        query_half = 0;
        if (random_below(100) < query_gap_percent) begin
          query_gap = 1 + random_below(40);
        end
      end else begin
        query_half = 1;
        if (random_below(100) < query_gap_percent) begin
          query_gap = 1 + random_below(3);
        end
      end
    end

    if (query_tvalid && !query_tready) begin
      query_tvalid <= 1'b1;
    end else if (query_gap > 0) begin
      query_gap--;
      query_tvalid <= 1'b0;
    end else if (query_queue.size() > 0) begin
      query_tvalid <= 1'b1;
      query_tdata <= case_query(query_queue[0].slot, query_half);
      query_tlast <= (query_half == 1);
      query_tdest <= query_queue[0].bank;
      query_tid <= query_queue[0].tag;
      query_tuser <= query_queue[0].user;
    end else begin
      query_tvalid <= 1'b0;
    end
  end

  // RESULT CHECKER

  typedef struct {
    int         slot;
    logic [7:0] tag;
    int         bank;
    bit         empty;
    int         number;
    bit         check_data;
  } expect_t;

  expect_t     expected [4][$];
  expect_t     result_query;
  bit          result_known = 1'b0;
  int          result_beat = 0;
  logic [7:0]  result_tid;
  logic [15:0] result_tuser;
  longint      last_result_cycle = 0;
  longint      bank_result_cycles [4][$];
  realtime     bank_result_ns [4][$];
  int          result_stall_percent = 0;
  int          result_stall_left = 0;
  bit          result_ready_enable = 1'b0;

  always @(posedge clk) begin
    if (result_stall_left > 0) begin
      result_stall_left--;
      res_tready <= 1'b0;
    end else if (result_stall_percent > 0 && random_below(100) < result_stall_percent) begin
      res_tready <= 1'b0;
      if (random_below(50) == 0) begin
        result_stall_left = 100 + random_below(500);
      end
    end else begin
      res_tready <= result_ready_enable;
    end
  end

  function automatic int outstanding();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic report_mismatch(input logic [255:0] got, input logic [255:0] want);
    int shown;

    shown = 0;
    for (int i = 0; i < 16 && shown < 4; i++) begin
      if (got[16 * i +: 16] !== want[16 * i +: 16]) begin
        $display("  element %0d: expected %04h, got %04h", 16 * result_beat + i, want[16 * i +: 16], got[16 * i +: 16]);
        shown++;
      end
    end
  endtask

  task automatic check_result_beat();
    int           bank;
    int           t0;
    logic [255:0] want;
    logic [7:0]   want_status;

    if (result_beat == 0) begin
      bank = -1;
      for (int b = 0; b < 4; b++) begin
        if (expected[b].size() > 0 && expected[b][0].tag == res_tid) begin
          bank = b;
        end
      end
      result_tid = res_tid;
      result_tuser = res_tuser;
      result_known = (bank >= 0);
      if (!result_known) begin
        fail($sformatf("result with tag %0d matches no outstanding query", res_tid));
      end else begin
        result_query = expected[bank].pop_front();
        t0 = int'(res_tuser[7:0]);
        want_status = {4'd0, result_query.empty, 2'(result_query.bank), 1'b0};
        if (result_query.check_data) begin
          want_status[0] = case_has_nan(result_query.slot, t0);
        end else begin
          want_status[0] = res_tuser[8];
        end
        if (res_tuser[15:8] !== want_status) begin
          fail($sformatf("query %0d (%s, tag %0d, bank %0d): status %02h, expected %02h",
                         result_query.number, case_names[result_query.slot], res_tid, bank,
                         res_tuser[15:8], want_status));
        end
      end
    end else if (res_tid !== result_tid || res_tuser !== result_tuser) begin
      fail($sformatf("TID or TUSER changed within a result at beat %0d", result_beat));
    end

    if (res_tlast !== (result_beat == 3)) begin
      fail($sformatf("TLAST is %0b on result beat %0d", res_tlast, result_beat));
    end

    if (result_known && result_query.check_data) begin
      t0 = int'(result_tuser[7:0]);
      want = case_result(result_query.slot, t0, result_beat);
      if (res_tdata !== want) begin
        fail($sformatf("query %0d (%s, tag %0d, bank %0d, t0 %0d): beat %0d differs from the model",
                       result_query.number, case_names[result_query.slot], result_tid,
                       result_query.bank, t0, result_beat));
        report_mismatch(res_tdata, want);
      end
    end

    result_beat = (result_beat + 1) % 4;
    if (result_beat == 0) begin
      results_checked++;
      last_result_cycle = cycle;
      if (result_known) begin
        bank_result_cycles[result_query.bank].push_back(cycle);
        bank_result_ns[result_query.bank].push_back($realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && res_tvalid && res_tready) begin
      check_result_beat();
    end
  end

  // PORT EVENTS

  longint suffix_offer_cycle = -1;                // first suffix beat offered since the run cleared it
  longint suffix_last_cycle = -1;
  int     suffix_beats = 0;
  bit     prefix_k_open = 1'b0;
  longint prefix_k_first_cycle = -1;              // first beat of the latest prefix K packet
  longint prefix_k_spans [$];                     // cycles from first to last beat of each K packet
  int     prefix_v_taken = 0;                     // prefix V packets taken whole
  int     queries_taken = 0;
  longint query_taken_cycles [$];                 // cycle of each query's last beat
  int     tag_prefix_wait [256];                  // a result of this tag waits for this prefix_v_taken

  always @(posedge clk) begin
    if (!rst_n) begin
      prefix_k_open = 1'b0;
    end
    if (rst_n && fill_tvalid && !fill_tdest[4] && suffix_offer_cycle < 0) begin
      suffix_offer_cycle = cycle;
    end
    if (rst_n && fill_tvalid && fill_tready) begin
      if (!fill_tdest[4]) begin
        suffix_last_cycle = cycle;
        suffix_beats++;
      end else if (!fill_tdest[2]) begin
        if (!prefix_k_open) begin
          prefix_k_first_cycle = cycle;
        end
        prefix_k_open = !fill_tlast;
        if (fill_tlast) begin
          prefix_k_spans.push_back(cycle - prefix_k_first_cycle);
        end
      end else if (fill_tlast) begin
        prefix_v_taken++;
      end
    end
    if (rst_n && query_tvalid && query_tready && query_tlast) begin
      queries_taken++;
      query_taken_cycles.push_back(cycle);
    end
    if (rst_n && res_tvalid && res_tready && res_tlast && prefix_v_taken < tag_prefix_wait[res_tid]) begin
      fail($sformatf("result with tag %0d left before the V packet of its prefix was taken", res_tid));
    end
  end

  // TRAFFIC

  logic [7:0] next_tag = 8'd0;
  int         query_prefix = PREFIX_A;       // prefix that queries sent now will see
  bit         scramble_ignored = 1'b0;       // random values in fields the unit ignores

  task automatic send_prefix(input int prefix, input bit batch);
    fill_packet_t packet;

    packet.suffix = 1'b0;
    packet.source = prefix;
    packet.beats = 512;
    for (int kv = 0; kv < 2; kv++) begin
      packet.kv = kv[0];
      packet.dest = {1'b1, batch, kv[0], scramble_ignored ? 2'(random_next()) : 2'b00};
      fill_queue.push_back(packet);
    end
  endtask

  task automatic send_suffix(input int slot, input int bank, input bit batch);
    fill_packet_t packet;

    packet.suffix = 1'b1;
    packet.source = slot;
    packet.beats = 2 * case_length(slot);
    for (int kv = 0; kv < 2; kv++) begin
      packet.kv = kv[0];
      packet.dest = {1'b0, scramble_ignored ? 1'(random_next()) : batch, kv[0], 2'(bank)};
      fill_queue.push_back(packet);
    end
  endtask

  // A length_field above 128 is sent as it is, and the unit clamps it to the case's 128
  task automatic send_query(input string name, input int bank, input bit batch,
                            input int length_field = -1, input bit with_fill = 1'b1,
                            input bit check_data = 1'b1);
    int          slot;
    int          length;
    query_item_t item;
    expect_t     entry;

    load_case(name, slot);
    length = case_length(slot);
    if (case_prefix(slot) != query_prefix) begin
      fail($sformatf("bench error: case %s is for another prefix", name));
    end
    item.slot = slot;
    item.bank = 2'(bank);
    item.tag = next_tag;
    item.user = {batch, 8'(length_field < 0 ? length : length_field)};
    query_queue.push_back(item);

    entry.slot = slot;
    entry.tag = next_tag;
    entry.bank = bank;
    entry.empty = (length == 0);
    entry.number = request_count;
    entry.check_data = check_data;
    expected[bank].push_back(entry);

    if (with_fill && length > 0) begin
      send_suffix(slot, bank, batch);
    end
    next_tag++;
    request_count++;
  endtask

  task automatic drop_traffic();
    fill_queue.delete();
    fill_beat = 0;
    fill_gap = 0;
    fill_tvalid <= 1'b0;
    query_queue.delete();
    query_half = 0;
    query_gap = 0;
    query_tvalid <= 1'b0;
    for (int b = 0; b < 4; b++) begin
      expected[b].delete();
    end
    result_beat = 0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_done(input longint limit, input string what);
    longint start;

    // The limits are written for eight lanes; fewer lanes take longer per token
    limit = limit * 8 / LANES;
    start = cycle;
    while (outstanding() > 0 || query_queue.size() > 0 || fill_queue.size() > 0 || result_beat != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no progress after %0d cycles, %0d results outstanding (banks %0d %0d %0d %0d), %0d queries and %0d fill packets unsent",
                       what, limit, outstanding(), expected[0].size(), expected[1].size(),
                       expected[2].size(), expected[3].size(), query_queue.size(), fill_queue.size()));
        finish_run();
      end
    end
  endtask

  // AHB-LITE MASTER

  typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_t;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_DROPPED = 2;                // the master was reset by hresetn

  ahb_state_t  ahb_state = AHB_IDLE;
  bit          ahb_request = 1'b0;
  bit          ahb_done = 1'b0;
  bit          ahb_req_write;
  bit          ahb_req_select;
  logic [11:0] ahb_req_addr;
  logic [31:0] ahb_req_wdata;
  logic [2:0]  ahb_req_size;
  logic [31:0] ahb_rdata;
  int          ahb_response;
  bit          ahb_error_first;
  int          ahb_wait;
  int          ahb_last_wait = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      if (ahb_state != AHB_IDLE || ahb_request) begin
        ahb_request = 1'b0;
        ahb_response = RESP_DROPPED;
        ahb_done = 1'b1;
      end
      ahb_state = AHB_IDLE;
    end else begin
      case (ahb_state)
        AHB_IDLE: begin
          if (ahb_request) begin
            ahb_request = 1'b0;
            hsel <= ahb_req_select;
            htrans <= 2'b10;
            haddr <= ahb_req_addr;
            hwrite <= ahb_req_write;
            hsize <= ahb_req_size;
            ahb_state = AHB_ADDRESS;
          end
        end
        AHB_ADDRESS: begin
          if (hready) begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            hwdata <= ahb_req_write ? ahb_req_wdata : 32'(random_next());
            ahb_error_first = 1'b0;
            ahb_wait = 0;
            ahb_state = AHB_DATA;
          end
        end
        default: begin
          if (!hready) begin
            if (ahb_error_first && !hresp) begin
              fail($sformatf("AHB 0x%03x: ERROR response turned to OKAY before completion", ahb_req_addr));
            end
            ahb_error_first = hresp;
            ahb_wait++;
            if (ahb_wait == 2000) begin
              fail($sformatf("AHB access to 0x%03x never completes", ahb_req_addr));
              finish_run();
            end
          end else begin
            if (hresp && !ahb_error_first) begin
              fail($sformatf("AHB 0x%03x: ERROR response without its first cycle", ahb_req_addr));
            end
            if (!hresp && ahb_error_first) begin
              fail($sformatf("AHB 0x%03x: OKAY after an ERROR wait cycle", ahb_req_addr));
            end
            ahb_rdata = hrdata;
            ahb_response = hresp ? RESP_ERROR : RESP_OKAY;
            ahb_last_wait = ahb_wait;
            ahb_done = 1'b1;
            ahb_state = AHB_IDLE;
          end
        end
      endcase
    end
  end

  // One caller at a time: the runs never share the bus between threads
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int response,
                            input bit select = 1'b1);
    ahb_req_write = write;
    ahb_req_select = select;
    ahb_req_addr = address;
    ahb_req_wdata = wdata;
    ahb_req_size = size;
    ahb_done = 1'b0;
    ahb_request = 1'b1;
    wait (ahb_done);
    rdata = ahb_rdata;
    response = ahb_response;
  endtask

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "no response (hresetn)";
    endcase
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;

    ahb_access(1'b0, address, 32'd0, 3'd2, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read of 0x%03x ended with %s", address, response_name(response)));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          response;

    ahb_access(1'b1, address, data, 3'd2, unused, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write of 0x%03x ended with %s", address, response_name(response)));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: register 0x%03x reads %08h, expected %08h under mask %08h", what, address, data, want, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    int          response;

    ahb_access(write, address, 32'hffff_ffff, size, data, response);
    if (response != RESP_ERROR) begin
      fail($sformatf("%s: expected ERROR, got %s", what, response_name(response)));
    end
  endtask

  task automatic expect_irq(input bit level, input string what);
    for (int i = 0; i < 32; i++) begin
      if (irq === level) begin
        return;
      end
      @(posedge hclk);
    end
    fail($sformatf("%s: irq stays %0b", what, irq));
  endtask

  task automatic wait_status_bit(input int bit_index, input bit level, input longint limit, input string what);
    logic [31:0] status;
    longint      start;

    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] == level) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS[%0d] is not %0b after %0d cycles", what, bit_index, level, limit));
        finish_run();
      end
      wait_clk(50);
    end
  endtask

  task automatic check_counters(input int queries, input int results);
    reg_expect(REG_QUERIES, queries, '1, "QUERIES");
    reg_expect(REG_RESULTS, results, '1, "RESULTS");
  endtask

  // TAP DRIVER

  event tap_update_dr;
  bit   tap_held = 1'b0;           // TMS high from trst_n until tap_after_reset

  // TMS and TDI change on the falling edge, and TDO is sampled on the rising edge
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tap_held ? 1'b1 : tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input bit tms_value);
    bit unused;

    tap_clock(tms_value, 1'b0, unused);
  endtask

  // The tck side leaves reset through a two-stage synchronizer, so TMS
  // stays high for two edges after trst_n rises and acts from the third.
  task automatic tap_after_reset();
    tap_held = 1'b0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_reset_by_tms();
    tap_held = 1'b0;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    bit         bit_out;

    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("TAP IR capture is %04b, expected %04b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit bit_out;

    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    -> tap_update_dr;
    tap_move(1'b0);
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [31:0] idcode;

    tap_dr(32, 32'h0, idcode);
    if (idcode !== EXPECTED_IDCODE) begin
      fail($sformatf("%s: IDCODE reads %08h", what, idcode));
    end
  endtask

  task automatic tap_request_mbist(input bit value);
    logic [31:0] unused;

    tap_ir(IR_MBIST_START);
    tap_dr(1, {31'd0, value}, unused);
  endtask

  task automatic tap_mbist_status(output logic [31:0] status);
    tap_dr(32, 32'h0, status);
  endtask

  // RESETS

  // The design's assertions are disabled by its synchronized resets, which hold random values until the pins'
  // reset reaches them in a gate-level run from a random start, so they are switched off until then.
  task automatic power_on();
    $assertoff;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    result_ready_enable = 1'b0;
    wait_clk(CORE_RESET_CYCLES + 4);
    $asserton;
    #0.31;
    trst_n = 1'b1;
    @(posedge hclk);
    #0.43;
    hresetn = 1'b1;
    @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    result_ready_enable = 1'b1;
    tap_after_reset();
  endtask

  // The bench drops its own traffic with the unit, so recovery traffic
  // pushed while rst_n is low is offered from the first cycle after release.
  task automatic core_reset_assert();
    @(posedge clk);
    #0.21;
    rst_n = 1'b0;
    drop_traffic();
  endtask

  task automatic core_reset_release(input int cycles);
    wait_clk(cycles);
    #0.27;
    rst_n = 1'b1;
  endtask

  // Returns after the first hclk edge of the release, so that an access
  // requested next is sampled in the first cycle after the slave's
  // two-stage synchronizer lets it go.
  task automatic fabric_reset(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.41;
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  // A scan cut by the reset runs on with TMS held high, which keeps the TAP in Test-Logic-Reset
  task automatic tap_reset(input int cycles);
    tap_held = 1'b1;
    tms = 1'b1;
    trst_n = 1'b0;
    wait_clk(cycles);
    #0.33;
    trst_n = 1'b1;
  endtask

  // Reads until the hclk side has seen the end of a core reset
  task automatic read_after_core_reset(input logic [11:0] address, output logic [31:0] data, input string what);
    int response;

    for (int attempt = 0; attempt < 8; attempt++) begin
      ahb_access(1'b0, address, 32'd0, 3'd2, data, response);
      if (response == RESP_OKAY) begin
        return;
      end
      wait_clk(4);
    end
    fail($sformatf("%s: register accesses still end with ERROR after the core reset", what));
  endtask

  task automatic wait_loaded(input longint limit);
    wait_status_bit(STATUS_LOADED, 1'b1, limit, "prefix load");
  endtask

  // PEAK WINDOW EVENTS
  // A prefix pass start is not visible at the ports. An idle bank joins the ring at the next token
  // boundary after its query is loaded, so the acceptance of a bank's first query stands for the
  // start of its first prefix pass.
  realtime first_query_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
  realtime first_suffix_beat_ns = -1.0;
  realtime last_suffix_beat_ns = -1.0;

  always @(posedge clk) begin
    if (rst_n && query_tvalid && query_tready && query_tlast && first_query_ns[query_tdest] < 0.0) begin
      first_query_ns[query_tdest] = $realtime;
    end
    if (rst_n && fill_tvalid && fill_tready && !fill_tdest[4]) begin
      if (first_suffix_beat_ns < 0.0) begin
        first_suffix_beat_ns = $realtime;
      end
      last_suffix_beat_ns = $realtime;
    end
  end

  // RUN: WORKLOAD

  task automatic run_workload();
    logic [31:0] id;
    real         cycles_per_pair;
    longint      window_cycles;
    longint      window_pairs;
    realtime     peak_from_ns;
    realtime     peak_to_ns;

    reg_read(REG_ID, id);
    $display("FIGURE lanes %0d", id[7:0]);
    query_prefix = PREFIX_A;
    send_prefix(PREFIX_A, 1'b0);
    wait_loaded(4000);

    first_query_cycle = -1;
    for (int i = 0; i < 32; i++) begin
      send_query($sformatf("work%0d", i), i % 4, 1'b0);
    end
    wait_done(120000, "workload");

    // Sustained rate: each bank's cycles from its first result to its last but one, over the pairs
    // of the queries in between. A partial is read out during the next query's suffix pass, so the
    // first result comes one query late and the last one early, and neither interval counts.
    // The peak window for power opens once every bank has begun its first prefix pass and the suffix
    // fill runs. It closes at the last suffix beat, or earlier when a bank runs out of work, which is
    // when its last query but one leaves.
    window_cycles = 0;
    window_pairs = 0;
    peak_from_ns = first_suffix_beat_ns;
    peak_to_ns = last_suffix_beat_ns;
    for (int bank = 0; bank < 4; bank++) begin
      int count;

      count = bank_result_cycles[bank].size();
      if (count < 3) begin
        fail($sformatf("workload: bank %0d finished only %0d queries", bank, count));
        finish_run();
      end
      window_cycles += bank_result_cycles[bank][count - 2] - bank_result_cycles[bank][0];
      window_pairs += longint'(count - 2) * (256 + 128);
      if (first_query_ns[bank] > peak_from_ns) begin
        peak_from_ns = first_query_ns[bank];
      end
      if (bank_result_ns[bank][count - 2] < peak_to_ns) begin
        peak_to_ns = bank_result_ns[bank][count - 2];
      end
    end
    cycles_per_pair = real'(window_cycles) / real'(window_pairs);
    $display("FIGURE cycles_per_pair %0.4f", cycles_per_pair);
    if (first_suffix_beat_ns < 0.0 || peak_to_ns <= peak_from_ns) begin
      fail($sformatf("workload: no peak window (from %0.3f ns to %0.3f ns)", peak_from_ns, peak_to_ns));
    end
    $display("FIGURE peak_from_ns %0.3f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.3f", peak_to_ns);
    $display("FIGURE latency_cycles_per_pair %0.4f", real'(last_result_cycle - first_query_cycle) * 4.0 / real'(32 * (256 + 128)));
    check_counters(32, 32);
  endtask

  // RUN: PEAK POWER

  // The power window is taken from port events alone, so a netlist run finds the same one. The fill is
  // held for PEAK_HOLD_CYCLES after the last query is accepted, past its load and the next token boundary,
  // so every bank is on its prefix pass from the first suffix beat. The window runs from the first
  // accepted suffix beat to the last, which must come within one prefix pass of the first query. The fill
  // ingress spends two cycles opening each suffix packet, so the port misses two beats a packet.
  // The suffix beats are limited to half a prefix pass, to leave room for the query loads, the hold and
  // the packet openings. That is a full suffix (512 beats) for all four banks at LANES = 4 and for two at
  // LANES = 8, where the other banks get queries with S = 0 and run their prefix passes without a fill.
  localparam int PEAK_HOLD_CYCLES  = 4 * CHUNKS;
  localparam int PEAK_MIN_CYCLES   = 1000;
  localparam int PEAK_FILLED_BANKS = PREFIX_TOKENS * CHUNKS / 2 / (4 * SUFFIX_MAX);
  localparam int PEAK_PACKETS      = 2 * PEAK_FILLED_BANKS;

  longint peak_suffix_beats = 0;

  always @(posedge clk) begin
    if (rst_n && fill_tvalid && fill_tready && !fill_tdest[4]) begin
      peak_suffix_beats++;
    end
  end

  task automatic run_peak();
    realtime earliest_query_ns;
    realtime latest_query_ns;
    longint  window_cycles;
    longint  gap_cycles;

    query_prefix = PREFIX_A;
    send_prefix(PREFIX_A, 1'b0);
    wait_loaded(4000);

    // One query in every bank, S = 128 where the suffix fits
    fill_hold = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank < PEAK_FILLED_BANKS) begin
        send_query($sformatf("work%0d", bank), bank, 1'b0);
      end else begin
        send_query(bank % 2 == 0 ? "mix0" : "mix6", bank, 1'b0);
      end
    end
    while (query_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_clk(PEAK_HOLD_CYCLES);
    fill_hold = 1'b0;
    wait_done(10000, "peak");

    // Window from the port events
    earliest_query_ns = first_query_ns[0];
    latest_query_ns = first_query_ns[0];
    for (int bank = 1; bank < 4; bank++) begin
      if (first_query_ns[bank] < earliest_query_ns) begin
        earliest_query_ns = first_query_ns[bank];
      end
      if (first_query_ns[bank] > latest_query_ns) begin
        latest_query_ns = first_query_ns[bank];
      end
    end
    window_cycles = longint'((last_suffix_beat_ns - first_suffix_beat_ns) / period_ns) + 1;
    gap_cycles = window_cycles - peak_suffix_beats;
    if (first_suffix_beat_ns < 0.0 || window_cycles < PEAK_MIN_CYCLES) begin
      fail($sformatf("peak: window from %0.3f ns to %0.3f ns is under %0d cycles",
                     first_suffix_beat_ns, last_suffix_beat_ns, PEAK_MIN_CYCLES));
    end
    if (first_suffix_beat_ns < latest_query_ns + PEAK_HOLD_CYCLES * period_ns) begin
      fail($sformatf("peak: first suffix beat at %0.3f ns, before the last bank can have joined the ring",
                     first_suffix_beat_ns));
    end
    if (last_suffix_beat_ns >= earliest_query_ns + PREFIX_TOKENS * CHUNKS * period_ns) begin
      fail($sformatf("peak: last suffix beat at %0.3f ns, after a bank may have left its prefix pass",
                     last_suffix_beat_ns));
    end
    if (gap_cycles > 2 * PEAK_PACKETS) begin
      fail($sformatf("peak: %0d cycles of the window without a fill beat, more than two for each of %0d packets",
                     gap_cycles, PEAK_PACKETS));
    end
    $display("FIGURE peak_from_ns %0.3f", first_suffix_beat_ns);
    $display("FIGURE peak_to_ns %0.3f", last_suffix_beat_ns);
    $display("FIGURE peak_cycles %0d", window_cycles);
    $display("FIGURE peak_gap_cycles %0d", gap_cycles);
    check_counters(4, 4);
  endtask

  // RUN: MIXED SUFFIXES

  task automatic run_mixed();
    int slot;
    int pairs;

    send_prefix(PREFIX_A, 1'b0);
    wait_loaded(4000);

    // Bank 0 takes S = 0, 1, 128 and 1 while the others run
    first_query_cycle = -1;
    pairs = 0;
    for (int i = 0; i < 16; i++) begin
      load_case($sformatf("mix%0d", 4 * (i % 4) + i / 4), slot);
      pairs += 256 + case_length(slot);
      send_query($sformatf("mix%0d", 4 * (i % 4) + i / 4), i % 4, 1'b0);
    end
    wait_done(80000, "mixed");
    $display("FIGURE mixed_cycles_per_pair %0.4f", real'(last_result_cycle - first_query_cycle) * 4.0 / real'(pairs));
    check_counters(16, 16);
  endtask

  // RUN: STRESS

  task automatic run_stress();
    bit          traffic_done;
    logic [31:0] queries;
    logic [31:0] results;
    logic [31:0] last_queries;
    logic [31:0] last_results;
    string       name;

    fill_gap_percent = 25;
    query_gap_percent = 30;
    result_stall_percent = 35;
    scramble_ignored = 1'b1;

    // Queries follow the prefix at once and must wait for it inside the unit
    send_prefix(PREFIX_A, 1'b0);
    for (int i = 0; i < 28; i++) begin
      name = (random_below(3) == 0) ? $sformatf("mix%0d", random_below(16)) : $sformatf("work%0d", random_below(32));
      send_query(name, random_below(4), 1'b0);
    end

    traffic_done = 1'b0;
    last_queries = 0;
    last_results = 0;
    fork
      begin
        wait_done(90000, "stress");
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          reg_read(REG_QUERIES, queries);
          reg_read(REG_RESULTS, results);
          if (queries < last_queries || results < last_results || results > queries || queries > 28) begin
            fail($sformatf("counters step back or run ahead: QUERIES %0d, RESULTS %0d", queries, results));
          end
          last_queries = queries;
          last_results = results;
          wait_clk(random_below(300));
        end
      end
    join
    check_counters(28, 28);
  endtask

  // RUN: NUMERIC EDGES

  task automatic run_numeric();
    string plain [4] = '{"num_largest", "num_zero_q", "num_ring", "num_cancel"};
    string nan [4] = '{"num_jumps", "num_nan_q", "num_nan_k", "num_nan_v"};

    query_prefix = PREFIX_N;
    send_prefix(PREFIX_N, 1'b0);
    wait_loaded(4000);

    // Every case runs once in every bank
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 4; c++) begin
        send_query(plain[c], (c + round) % 4, 1'b0);
      end
    end
    wait_done(30000, "numeric cases without NaN");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_NAN, "IRQ_STATUS.NAN before any NaN");

    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 4; c++) begin
        send_query(nan[c], (c + round) % 4, 1'b0);
      end
    end
    wait_done(30000, "numeric cases with NaN");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_NAN, 32'h1 << IRQ_NAN, "IRQ_STATUS.NAN after NaN results");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_NAN);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_NAN, "IRQ_STATUS.NAN after W1C");
    check_counters(32, 32);
  endtask

  // RUN: CORE RESET

  // Duration of a register access in clk cycles, from the request to the end of the data phase
  task automatic measure_access(output int cycles);
    logic [31:0] data;
    longint      start;

    start = cycle;
    reg_read(REG_ID, data);
    cycles = int'(cycle - start);
  endtask

  task automatic short_query_check(input string what);
    send_prefix(PREFIX_A, 1'b0);
    send_query("mix1", random_below(4), 1'b0);
    wait_done(8000, what);
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] status;
    int          response;
    int          access_cycles;
    int          start_delay;

    // Mid-traffic, at a random cycle
    send_prefix(PREFIX_A, 1'b0);
    for (int i = 0; i < 8; i++) begin
      send_query($sformatf("work%0d", random_below(32)), i % 4, 1'b0);
    end
    reg_write(REG_IRQ_ENABLE, 32'h1f);
    wait_clk(200 + random_below(7000));
    $display("core reset in mid-traffic at cycle %0d", cycle);
    core_reset_assert();
    send_prefix(PREFIX_A, 1'b0);
    send_query("mix1", random_below(4), 1'b0);
    core_reset_release(CORE_RESET_CYCLES);
    wait_done(8000, "query after a core reset in mid-traffic");
    read_after_core_reset(REG_IRQ_ENABLE, data, "IRQ_ENABLE after core reset");
    if (data !== 32'h0) begin
      fail($sformatf("IRQ_ENABLE is %08h after a core reset", data));
    end
    check_counters(1, 1);

    // Across a register write, one clk cycle at a time
    measure_access(access_cycles);
    $display("register access takes %0d clk cycles", access_cycles);
    for (int offset = 0; offset <= access_cycles + 6; offset++) begin
      fork
        begin
          logic [31:0] unused;
          int          write_response;
          ahb_access(1'b1, REG_IRQ_ENABLE, 32'h1f, 3'd2, unused, write_response);
        end
        begin
          wait_clk(offset);
          #0.21;
          rst_n = 1'b0;
          drop_traffic();
          core_reset_release(CORE_RESET_CYCLES);
        end
      join

      // The first access follows the release at once
      ahb_access(1'b0, REG_IRQ_ENABLE, 32'd0, 3'd2, data, response);
      if (response == RESP_OKAY && data !== 32'h0) begin
        fail($sformatf("reset at offset %0d: IRQ_ENABLE reads %08h right after a core reset", offset, data));
      end
      wait_clk(40);
      read_after_core_reset(REG_IRQ_ENABLE, data, "IRQ_ENABLE");
      if (data !== 32'h0) begin
        fail($sformatf("reset at offset %0d: IRQ_ENABLE is %08h after a core reset, so the write came back", offset, data));
      end
    end
    short_query_check("query after the register-access sweep");

    // Across the TAP MBIST handshake, with an idle unit, so MBIST would start at once
    core_reset_assert();
    core_reset_release(CORE_RESET_CYCLES);
    tap_ir(IR_MBIST_START);
    for (int offset = 0; offset <= 40; offset++) begin
      fork
        begin
          logic [31:0] unused;
          tap_dr(1, 32'h1, unused);
        end
        begin
          @(tap_update_dr);
          wait_clk(offset);
          core_reset_assert();
          core_reset_release(CORE_RESET_CYCLES);
        end
      join
      wait_clk(60);
      read_after_core_reset(REG_STATUS, status, "STATUS");
      if (status[STATUS_RUNNING] || status[STATUS_DONE]) begin
        fail($sformatf("reset at offset %0d after Update-DR: MBIST runs after the core reset (STATUS %08h)", offset, status));
      end
    end
    short_query_check("query after the MBIST handshake sweep");

    // All three resets together, at their minimum lengths, during traffic
    send_query("work3", 2, 1'b0);
    wait_clk(300 + random_below(1500));
    fork
      begin
        core_reset_assert();
        send_prefix(PREFIX_A, 1'b0);
        send_query("mix0", 3, 1'b0);
        core_reset_release(CORE_RESET_CYCLES);
      end
      fabric_reset(FABRIC_RESET_CYCLES);
      tap_reset(TAP_RESET_CYCLES);
    join
    fork
      read_after_core_reset(REG_ID, data, "ID after all resets");
      begin
        tap_after_reset();
        tap_expect_idcode("IDCODE after all resets");
      end
    join
    if (data !== EXPECTED_ID) begin
      fail($sformatf("ID reads %08h after all resets", data));
    end
    wait_done(8000, "query after all three resets");
  endtask

  // RUN: FABRIC AND TAP RESETS

  task automatic run_reset_other();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          response;
    int          access_cycles;
    int          offset;
    bit          mbist_ran;
    logic [31:0] status;
    logic [31:0] pending;

    // hresetn in mid-traffic: the core keeps running and every result must come
    send_prefix(PREFIX_A, 1'b0);
    for (int i = 0; i < 8; i++) begin
      send_query($sformatf("work%0d", random_below(32)), i % 4, 1'b0);
    end
    reg_write(REG_IRQ_ENABLE, 32'h15);
    wait_clk(200 + random_below(4000));
    fork
      begin
        logic [31:0] unused;
        int          dropped_response;
        ahb_access(1'b0, REG_STATUS, 32'd0, 3'd2, unused, dropped_response);
      end
      begin
        wait_clk(3);
        fabric_reset(FABRIC_RESET_CYCLES);
        reg_expect(REG_ID, EXPECTED_ID, '1, "first access after hresetn");
      end
    join
    reg_expect(REG_IRQ_ENABLE, 32'h15, '1, "IRQ_ENABLE survives hresetn");

    // trst_n in mid-traffic and in the middle of a scan that has left the IR at BYPASS
    tap_ir(IR_BYPASS);
    fork
      begin
        logic [31:0] unused;
        tap_dr(32, 32'h0, unused);
      end
      begin
        wait_clk(100 + random_below(300));
        tap_reset(TAP_RESET_CYCLES);
      end
    join
    tap_after_reset();
    tap_expect_idcode("IDCODE after trst_n in a scan");

    // trst_n at its minimum length between two tck edges, and across a rising edge
    for (int across = 0; across < 2; across++) begin
      tap_ir(IR_BYPASS);
      @(posedge tck);
      wait_clk(across ? 6 : 1);
      tap_reset(TAP_RESET_CYCLES);
      tap_after_reset();
      tap_expect_idcode($sformatf("IDCODE after a short trst_n %s", across ? "across a tck edge" : "between tck edges"));
    end
    wait_done(30000, "traffic across hresetn and trst_n");
    check_counters(8, 8);

    // hresetn across a register write, at every clk cycle of it
    measure_access(access_cycles);
    reg_read(REG_IRQ_ENABLE, old_value);
    for (offset = 0; offset <= access_cycles + 4; offset++) begin
      new_value = old_value ^ 32'h1f;
      fork
        begin
          logic [31:0] unused;
          int          write_response;
          ahb_access(1'b1, REG_IRQ_ENABLE, new_value, 3'd2, unused, write_response);
        end
        begin
          wait_clk(offset);
          #0.19;
          fabric_reset(FABRIC_RESET_CYCLES);
          ahb_access(1'b0, REG_IRQ_ENABLE, 32'd0, 3'd2, first, response);
        end
      join
      if (response != RESP_OKAY) begin
        fail($sformatf("hresetn at offset %0d: the first read after release ended with %s", offset, response_name(response)));
      end
      if (first !== old_value && first !== new_value) begin
        fail($sformatf("hresetn at offset %0d: IRQ_ENABLE is %08h, neither %08h nor %08h", offset, first, old_value, new_value));
      end
      wait_clk(40);
      reg_expect(REG_IRQ_ENABLE, first, '1, $sformatf("hresetn at offset %0d: a dropped write arrives late", offset));
      old_value = first;
    end

    // trst_n across the TAP MBIST handshake. Each outcome must agree with
    // itself: a run that started finishes and empties the stores, and a
    // request that was dropped leaves the prefix loaded.
    send_prefix(PREFIX_A, 1'b0);
    wait_loaded(4000);
    reg_write(REG_IRQ_STATUS, 32'h1f);
    for (offset = 4; offset <= 22; offset++) begin
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_MBIST_DONE, "no MBIST run outside the handshake");
      reg_expect(REG_STATUS, 32'h1, 32'h81, "idle with a prefix before the handshake");
      tap_reset_by_tms();
      tap_ir(IR_MBIST_START);
      fork
        begin
          logic [31:0] unused;
          tap_dr(1, 32'h1, unused);
        end
        begin
          @(tap_update_dr);
          wait_clk(offset);
          tap_reset(TAP_RESET_CYCLES);
        end
      join
      wait_clk(40);
      reg_read(REG_STATUS, status);
      if (status[STATUS_RUNNING]) begin
        wait_status_bit(STATUS_RUNNING, 1'b0, 12000, "MBIST after trst_n");
      end
      reg_read(REG_STATUS, status);
      reg_read(REG_IRQ_STATUS, pending);
      mbist_ran = pending[IRQ_MBIST_DONE];
      if (mbist_ran && (status[STATUS_LOADED] || !status[STATUS_PASS])) begin
        fail($sformatf("trst_n at offset %0d: MBIST ran but STATUS is %08h", offset, status));
      end
      if (!mbist_ran && !status[STATUS_LOADED]) begin
        fail($sformatf("trst_n at offset %0d: no MBIST ran but the prefix is gone (STATUS %08h)", offset, status));
      end
      if (mbist_ran) begin
        send_prefix(PREFIX_A, 1'b0);
        wait_loaded(4000);
      end
      reg_write(REG_IRQ_STATUS, 32'h1f);
    end
    short_query_check("query after the trst_n sweep");
    tap_reset_by_tms();
    tap_expect_idcode("IDCODE after the trst_n sweep");

    // hresetn and trst_n together during traffic
    send_query("work5", 1, 1'b0);
    send_query("work6", 2, 1'b0);
    wait_clk(500 + random_below(1000));
    fork
      fabric_reset(FABRIC_RESET_CYCLES);
      tap_reset(TAP_RESET_CYCLES);
    join
    fork
      reg_expect(REG_ID, EXPECTED_ID, '1, "ID after hresetn and trst_n");
      begin
        tap_after_reset();
        tap_expect_idcode("IDCODE after hresetn and trst_n");
      end
    join
    wait_done(12000, "traffic across hresetn and trst_n together");

    run_short_trst_after_mbist();
    run_fabric_reset_sweep();
  endtask

  // trst_n for its minimum length between two rising tck edges, after an
  // MBIST run. MBIST_STAT must then read the run as done and passed, and the
  // TAP must leave the reset in Test-Logic-Reset.
  task automatic run_short_trst_after_mbist();
    logic [31:0] data;
    longint      start;

    tap_request_mbist(1'b1);
    tap_ir(IR_MBIST_STAT);
    start = cycle;
    tap_mbist_status(data);
    while (!data[16]) begin
      if (cycle - start > 20000) begin
        fail("short trst_n: MBIST does not finish");
        finish_run();
      end
      tap_mbist_status(data);
    end
    if (data !== {9'd0, 5'd0, 1'b1, 1'b1, 16'(MBIST_CYCLES)}) begin
      fail($sformatf("short trst_n: MBIST_STAT reads %08h after the run", data));
    end

    @(posedge tck);
    #(3.0 * period_ns);
    tap_held = 1'b1;
    tms = 1'b1;
    trst_n = 1'b0;
    #(8.0 * period_ns);
    trst_n = 1'b1;
    tap_after_reset();
    tap_expect_idcode("IDCODE after a short trst_n between tck edges");
    tap_ir(IR_MBIST_STAT);
    for (int i = 0; i < 2; i++) begin
      tap_mbist_status(data);
      if (data !== {9'd0, 5'd0, 1'b1, 1'b1, 16'(MBIST_CYCLES)}) begin
        fail($sformatf("short trst_n: MBIST_STAT reads %08h after the reset, not done with pass", data));
      end
    end
  endtask

  function automatic string signed_ns(input real value);
    int tenths;

    tenths = $rtoi(((value < 0.0) ? -value : value) * 10.0 + 0.5);
    return $sformatf("%s%0d.%0d", (value < 0.0) ? "-" : "+", tenths / 10, tenths % 10);
  endfunction

  // hresetn asserted from 2 ns before to 5.4 ns after the address-phase edge
  // E0 of a write of 0x1f to IRQ_ENABLE, with HWDATA at 0x0a from the
  // assertion on. A reset before the data-phase edge (E0 + one hclk period)
  // must drop the write. From that edge on the slave may have taken 0x1f, and
  // the write may land or be dropped. 0x0a must never land, and no IRQ_STATUS
  // bit may be cleared.
  task automatic run_fabric_reset_sweep();
    logic [31:0] data;
    real         hclk_period;
    real         offset;
    int          slot;
    string       landed;
    string       dropped;

    // Every IRQ_STATUS bit set: MBIST_DONE from the run above, then PREFIX_LOADED,
    // NAN and QUERY_LEN from a query sent with S = 200, and FILL_ORDER
    send_prefix(PREFIX_A, 1'b1);
    wait_loaded(4000);
    send_query("nan_len", 0, 1'b1, 200);
    fill_hold = 1'b1;
    send_query("mix1", 1, 1'b1, -1, 1'b0);
    send_query("mix1", 2, 1'b1, -1, 1'b0);
    wait_done_queries(2000);
    load_case("mix1", slot);
    send_suffix(slot, 2, 1'b1);
    send_suffix(slot, 1, 1'b1);
    fill_hold = 1'b0;
    wait_done(8000, "queries that set IRQ_STATUS");
    reg_expect(REG_IRQ_STATUS, 32'h1f, '1, "IRQ_STATUS before the hresetn sweep");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    hclk_period = 2.0 * period_ns;
    landed = "";
    dropped = "";
    for (int step = -10; step <= 27; step++) begin
      offset = 0.2 * step * period_ns;
      @(posedge hclk);
      fork
        begin
          #0.1;
          hsel = 1'b1;
          haddr = REG_IRQ_ENABLE;
          htrans = 2'b10;
          hwrite = 1'b1;
          hsize = 3'd2;
          @(posedge hclk);
          #0.1;
          hsel = 1'b0;
          htrans = 2'b00;
          hwdata = hresetn ? 32'h1f : 32'h0a;
        end
        begin
          #(hclk_period + offset);
          hresetn = 1'b0;
          hwdata = 32'h0a;
          #(4.0 * hclk_period + 0.41);
          hresetn = 1'b1;
        end
      join
      repeat (10) @(posedge hclk);
      reg_read(REG_IRQ_ENABLE, data);
      if (data === 32'h1f && offset < hclk_period) begin
        fail($sformatf("hresetn at E0 %s ns: the write landed although the reset came before its data-phase edge",
                       signed_ns(offset)));
      end else if (data !== 32'h0 && data !== 32'h1f) begin
        fail($sformatf("hresetn at E0 %s ns: IRQ_ENABLE reads %08h, data that no write carried", signed_ns(offset), data));
      end
      if (data === 32'h1f) begin
        landed = {landed, " ", signed_ns(offset)};
        reg_write(REG_IRQ_ENABLE, 32'h0);
      end else if (data === 32'h0) begin
        dropped = {dropped, " ", signed_ns(offset)};
      end
      reg_expect(REG_IRQ_STATUS, 32'h1f, '1, $sformatf("hresetn at E0 %s ns: IRQ_STATUS after the cut write", signed_ns(offset)));
    end
    $display("hresetn sweep: write dropped at E0%s ns", dropped);
    $display("hresetn sweep: write landed at E0%s ns", landed);
  endtask

  // RUN: REGISTERS

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] status;
    int          response;
    longint      start;

    // Reset values, with the first access right after power-on
    reg_expect(REG_ID, EXPECTED_ID, '1, "ID");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset");
    reg_expect(REG_RESULTS, 32'h0, '1, "RESULTS after reset");
    reg_expect(REG_QUERIES, 32'h0, '1, "QUERIES after reset");
    if (irq !== 1'b0) begin
      fail("irq is high after reset");
    end

    // Writable bits, read-only registers and unmapped addresses
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(REG_IRQ_ENABLE, 32'h1f, '1, "IRQ_ENABLE holds five bits");
    reg_write(REG_IRQ_ENABLE, 32'h0000_000a);
    reg_expect(REG_IRQ_ENABLE, 32'h0a, '1, "IRQ_ENABLE");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_RESULTS, 32'h1234);
    reg_write(REG_QUERIES, 32'h5678);
    reg_expect(REG_ID, EXPECTED_ID, '1, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after a write");
    reg_expect(REG_RESULTS, 32'h0, '1, "RESULTS after a write");
    reg_expect(REG_QUERIES, 32'h0, '1, "QUERIES after a write");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h018 : (i == 1) ? 12'h01c : (i == 2) ? 12'h100 :
                (i == 3) ? 12'h40c : (i == 4) ? 12'h80c : 12'hffc;
      reg_write(address, 32'hffff_ffff);
      reg_expect(address, 32'h0, '1, $sformatf("unmapped 0x%03x", address));
    end
    reg_expect(REG_IRQ_ENABLE, 32'h0a, '1, "IRQ_ENABLE after writes to unmapped addresses");

    // Only word accesses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, REG_ID, 3'(size), $sformatf("read with hsize %0d", size));
        expect_error(1'b1, REG_IRQ_ENABLE, 3'(size), $sformatf("write with hsize %0d", size));
      end
    end
    reg_expect(REG_IRQ_ENABLE, 32'h0a, '1, "IRQ_ENABLE after writes of other sizes");

    // Neither an unselected transfer nor an IDLE one with hsel high does anything
    ahb_access(1'b1, REG_IRQ_ENABLE, 32'h1f, 3'd2, data, response, 1'b0);
    if (response != RESP_OKAY) begin
      fail("an unselected transfer got an ERROR response");
    end
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = REG_IRQ_ENABLE;
    hwrite = 1'b1;
    htrans = 2'b00;
    hwdata = 32'h1f;
    repeat (6) @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    reg_expect(REG_IRQ_ENABLE, 32'h0a, '1, "IRQ_ENABLE after unselected and IDLE transfers");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Prefix fill: fill open, then loaded with its batch bit
    send_prefix(PREFIX_A, 1'b1);
    wait_clk(300);
    fill_hold = 1'b1;
    wait_clk(20);
    reg_expect(REG_STATUS, 32'h1 << STATUS_FILL_OPEN, 32'h7, "STATUS while the prefix fill is open");
    fill_hold = 1'b0;
    wait_loaded(4000);
    reg_expect(REG_STATUS, 32'h3, 32'h7f, "STATUS with a loaded prefix of batch 1");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_PREFIX_LOADED, '1, "IRQ_STATUS after the prefix fill");

    // irq follows the enabled status bits
    wait_clk(40);
    if (irq !== 1'b0) begin
      fail("irq is high with every enable clear");
    end
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PREFIX_LOADED);
    expect_irq(1'b1, "PREFIX_LOADED enabled");
    reg_write(REG_IRQ_STATUS, 32'h0f);
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_PREFIX_LOADED, '1, "W1C of other bits");
    wait_clk(40);
    if (irq !== 1'b1) begin
      fail("irq fell after clearing other bits");
    end
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PREFIX_LOADED);
    reg_expect(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after W1C");
    expect_irq(1'b0, "PREFIX_LOADED cleared");

    // Bank busy while a query runs
    send_query("mix0", 2, 1'b1);
    wait_clk(400);
    reg_expect(REG_STATUS, 32'h1 << (3 + 2), 32'h78, "STATUS bank busy");
    wait_done(6000, "query to bank 2");
    wait_clk(20);
    reg_expect(REG_STATUS, 32'h0, 32'h78, "STATUS bank busy after the result");

    // NAN and QUERY_LEN from one query sent with S = 200
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_QUERY_LEN);
    send_query("nan_len", 1, 1'b1, 200);
    wait_done(8000, "NaN query with a clamped length");
    reg_expect(REG_IRQ_STATUS, (32'h1 << IRQ_NAN) | (32'h1 << IRQ_QUERY_LEN), '1, "IRQ_STATUS after the NaN query");
    expect_irq(1'b1, "QUERY_LEN enabled");
    reg_write(REG_IRQ_STATUS, 32'h1f);
    expect_irq(1'b0, "QUERY_LEN cleared");

    // FILL_ORDER: two suffixes of one case, sent in the wrong bank order, so
    // the results do not depend on which bank stores which packet
    fill_hold = 1'b1;
    send_query("mix1", 0, 1'b1, -1, 1'b0);
    send_query("mix1", 3, 1'b1, -1, 1'b0);
    wait_done_queries(2000);
    begin
      int slot;
      load_case("mix1", slot);
      send_suffix(slot, 3, 1'b1);
      send_suffix(slot, 0, 1'b1);
    end
    fill_hold = 1'b0;
    wait_done(8000, "queries with suffixes in the wrong order");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_FILL_ORDER, '1, "IRQ_STATUS after the wrong suffix order");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FILL_ORDER);
    expect_irq(1'b1, "FILL_ORDER enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "FILL_ORDER disabled");
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_FILL_ORDER);
    reg_expect(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after W1C");
    check_counters(4, 4);

    // ERROR for an access during a core reset, and for one outstanding when it asserts
    core_reset_assert();
    wait_clk(20);
    expect_error(1'b0, REG_ID, 3'd2, "read during a core reset");
    expect_error(1'b1, REG_IRQ_ENABLE, 3'd2, "write during a core reset");
    core_reset_release(CORE_RESET_CYCLES);
    wait_clk(40);
    reg_write(REG_IRQ_ENABLE, 32'h1f);
    fork
      expect_error(1'b0, REG_STATUS, 3'd2, "read outstanding when the core reset asserts");
      begin
        wait (ahb_state == AHB_DATA);
        wait_clk(1);
        core_reset_assert();
        core_reset_release(CORE_RESET_CYCLES);
      end
    join
    read_after_core_reset(REG_IRQ_ENABLE, data, "IRQ_ENABLE after the core reset");
    if (data !== 32'h0) begin
      fail($sformatf("IRQ_ENABLE is %08h after a core reset", data));
    end
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after a core reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a core reset");
    check_counters(0, 0);
    expect_irq(1'b0, "irq after a core reset");
  endtask

  task automatic wait_done_queries(input longint limit);
    longint start;

    start = cycle;
    while (query_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("queries are not accepted");
        finish_run();
      end
    end
  endtask

  // RUN: TAP AND MBIST

  task automatic run_tap_mbist();
    logic [31:0] data;
    logic [31:0] status;
    logic [7:0]  pattern;
    longint      running_seen;
    longint      start;

    // IDCODE straight after trst_n, then BYPASS and back through a TMS reset
    tap_expect_idcode("IDCODE after trst_n");
    for (int i = 0; i < 4; i++) begin
      logic [3:0] code;
      code = (i == 0) ? IR_BYPASS : (i == 1) ? 4'b0000 : (i == 2) ? 4'b0110 : 4'b1010;
      tap_ir(code);
      pattern = 8'(random_next());
      tap_dr(8, {24'd0, pattern}, data);
      if (data[7:0] !== {pattern[6:0], 1'b0}) begin
        fail($sformatf("BYPASS with IR %04b shifts %02h into %02h", code, pattern, data[7:0]));
      end
    end
    tap_reset_by_tms();
    tap_expect_idcode("IDCODE after a TMS reset");
    tap_ir(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");

    // Update-DR with 0 requests nothing
    tap_request_mbist(1'b0);
    wait_clk(200);
    reg_expect(REG_STATUS, 32'h0, 32'h380, "STATUS after MBIST_START with 0");

    // MBIST requested while a query runs waits for the idle unit
    send_prefix(PREFIX_A, 1'b0);
    wait_loaded(4000);
    send_query("mix0", 1, 1'b0);
    wait_clk(300);
    tap_request_mbist(1'b1);
    tap_ir(IR_MBIST_STAT);
    wait_done(6000, "query before MBIST");
    wait_status_bit(STATUS_RUNNING, 1'b1, 2000, "MBIST start");

    // While it runs nothing may be accepted. A query of the next batch is
    // offered now and must wait for its own prefix after the run.
    query_prefix = PREFIX_B;
    send_query("b0", 2, 1'b1);
    query_accept_cycle = -1;
    start = cycle;
    running_seen = 0;
    forever begin
      longint read_start;
      read_start = cycle;
      reg_read(REG_STATUS, status);
      if (!status[STATUS_RUNNING]) begin
        break;
      end
      running_seen = read_start;
      if (cycle - start > 25000) begin
        fail("MBIST does not finish");
        finish_run();
      end
      wait_clk(100);
    end
    if (query_accept_cycle >= 0 && query_accept_cycle < running_seen) begin
      fail($sformatf("a query beat was accepted at cycle %0d while MBIST ran", query_accept_cycle));
    end

    tap_mbist_status(data);
    while (!data[16]) begin
      tap_mbist_status(data);
    end
    $display("FIGURE mbist_cycles %0d", data[15:0]);
    if (!data[17] || data[22:18] !== 5'd0 || data[31:23] !== 9'd0) begin
      fail($sformatf("MBIST_STAT reads %08h after the run", data));
    end
    if (data[15:0] !== 16'(MBIST_CYCLES)) begin
      fail($sformatf("MBIST took %0d cycles, expected %0d", data[15:0], MBIST_CYCLES));
    end
    reg_expect(REG_STATUS, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_PASS), 32'h387, "STATUS after MBIST");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_MBIST_DONE, 32'h1 << IRQ_MBIST_DONE, "IRQ_STATUS.MBIST_DONE");

    // Every store is empty: no result comes until the new prefix
    wait_clk(3000);
    if (results_checked != 1) begin
      fail("a query ran after MBIST without a prefix");
    end
    send_prefix(PREFIX_B, 1'b1);
    wait_done(8000, "query after MBIST and a new prefix");
    tap_ir(IR_IDCODE);
    tap_expect_idcode("IDCODE after MBIST");
  endtask

  // RUN: BATCH SWITCH

  task automatic run_batch();
    logic [31:0] status;
    logic [31:0] unused;

    // Batch A with long and empty suffixes, then prefix B behind it and two
    // queries of batch B offered at once
    send_prefix(PREFIX_A, 1'b0);
    for (int i = 0; i < 8; i++) begin
      send_query((i % 2 == 0) ? $sformatf("work%0d", i) : $sformatf("mix%0d", (i == 3) ? 0 : i), i % 4, 1'b0);
    end
    query_prefix = PREFIX_B;
    send_query("b128", 0, 1'b1, -1, 1'b0);
    send_query("b0", 1, 1'b1);
    send_prefix(PREFIX_B, 1'b1);
    begin
      int slot;
      load_case("b128", slot);
      send_suffix(slot, 0, 1'b1);
    end
    wait_done(20000, "batch switch");
    send_query("b3", 2, 1'b1);
    send_query("b64", 3, 1'b1);
    wait_done(8000, "queries of batch B");
    check_counters(12, 12);

    // Core reset with tck stopped while the MBIST request is high: the
    // request must be gone afterwards, so a new prefix stays loaded
    send_query("b64", 3, 1'b1);
    wait_clk(200);
    tap_request_mbist(1'b1);
    tck_enable = 1'b0;
    wait_clk(40);
    core_reset_assert();
    core_reset_release(CORE_RESET_CYCLES);
    wait_clk(20);
    send_prefix(PREFIX_B, 1'b1);
    wait_loaded(4000);
    wait_clk(2000);
    reg_read(REG_STATUS, status);
    if (status[STATUS_RUNNING] || status[STATUS_DONE] || !status[STATUS_LOADED]) begin
      fail($sformatf("MBIST started after a core reset with tck stopped (STATUS %08h)", status));
    end
    tck_enable = 1'b1;
    wait_clk(500);
    reg_expect(REG_STATUS, 32'h1, 32'h381, "STATUS after tck restarts");
    send_query("b3", 0, 1'b1);
    wait_done(6000, "query after the reset with tck stopped");

    // Suffix fills in query order across banks, with the fill stream lagging
    fill_hold = 1'b1;
    send_query("b64", 0, 1'b1);
    send_query("b3", 1, 1'b1);
    send_query("b128", 2, 1'b1);
    send_query("b3", 3, 1'b1);
    send_query("b128", 1, 1'b1);
    send_query("b64", 2, 1'b1);
    wait_clk(3000);
    fill_hold = 1'b0;
    wait_done(20000, "lagging fill");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_FILL_ORDER, "FILL_ORDER after fills in query order");

    // The wrong global order, with both queries accepted first so that it cannot deadlock
    fill_hold = 1'b1;
    send_query("b3", 1, 1'b1, -1, 1'b0);
    send_query("b3", 2, 1'b1, -1, 1'b0);
    wait_done_queries(2000);
    begin
      int slot;
      load_case("b3", slot);
      send_suffix(slot, 2, 1'b1);
      send_suffix(slot, 1, 1'b1);
    end
    fill_hold = 1'b0;
    wait_done(8000, "wrong suffix order");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_FILL_ORDER, 32'h1 << IRQ_FILL_ORDER, "IRQ_STATUS.FILL_ORDER");

    run_fill_rate();
    run_batch_boundary();
    run_last_query_offered();
  endtask

  // Each bank in turn gets a query with S = 128 while it is idle and its
  // store is empty. Both packets are offered in every cycle once the query is
  // dispatched, and the store has room for every beat, so the fill must take
  // one beat a cycle apart from the opening of each packet.
  localparam int FILL_STARTUP_CYCLES = 8;

  task automatic run_fill_rate();
    longint span;

    for (int bank = 0; bank < 4; bank++) begin
      fill_hold = 1'b1;
      send_query("b128", bank, 1'b1);
      wait_done_queries(2000);
      wait_clk(8);
      suffix_offer_cycle = -1;
      suffix_beats = 0;
      fill_hold = 1'b0;
      while (fill_queue.size() > 0) begin
        @(posedge clk);
      end
      wait_clk(1);
      span = suffix_last_cycle - suffix_offer_cycle + 1;
      $display("suffix fill into idle bank %0d: %0d beats in %0d cycles", bank, suffix_beats, span);
      if (suffix_beats != 512 || span > 512 + FILL_STARTUP_CYCLES) begin
        fail($sformatf("suffix fill into idle bank %0d: %0d beats took %0d cycles, over 512 + %0d",
                       bank, suffix_beats, span, FILL_STARTUP_CYCLES));
      end
    end
    wait_done(8000, "suffix fill rate");
  endtask

  // Prefix A (batch 0) is loaded and one query of it runs in each bank. Prefix
  // B (batch 1, no queries) and prefix T (batch 0) follow on the fill stream,
  // and B's first K beat is taken two cycles after A's last query. Queries of
  // batch 0 offered from the next cycle on belong to T. They must wait for it
  // and leave only after T's V packet, and B must not wait for their passes.
  task automatic run_batch_boundary();
    longint boundary;
    int     first_tag;
    int     wait_limit;

    query_prefix = PREFIX_A;
    send_prefix(PREFIX_A, 1'b0);
    wait_loaded(4000);
    wait_clk(20);

    fill_hold = 1'b1;
    send_prefix(PREFIX_B, 1'b1);
    send_prefix(PREFIX_T, 1'b0);
    queries_taken = 0;
    for (int bank = 0; bank < 4; bank++) begin
      send_query((bank % 2 == 0) ? "mix0" : "mix6", bank, 1'b0);
    end
    wait (queries_taken == 4);
    @(negedge clk);
    prefix_k_first_cycle = -1;
    prefix_k_spans.delete();
    fill_hold = 1'b0;

    wait (prefix_k_first_cycle >= 0);
    boundary = prefix_k_first_cycle;
    @(negedge clk);
    if (boundary - query_taken_cycles[query_taken_cycles.size() - 1] != 2) begin
      fail($sformatf("batch boundary: B's first K beat came %0d cycles after the last query of A, not 2",
                     boundary - query_taken_cycles[query_taken_cycles.size() - 1]));
    end
    query_prefix = PREFIX_T;
    query_taken_cycles.delete();
    first_tag = next_tag;
    for (int bank = 0; bank < 4; bank++) begin
      tag_prefix_wait[8'(first_tag + bank)] = prefix_v_taken + 2;
      send_query($sformatf("queue%0d", bank), bank, 1'b0);
    end
    wait_done(12000, "queries of batch 0 after a prefix of batch 1");

    $display("batch boundary: queries of T taken %0d, %0d, %0d and %0d cycles after B's first K beat",
             query_taken_cycles[0] - boundary, query_taken_cycles[1] - boundary,
             query_taken_cycles[2] - boundary, query_taken_cycles[3] - boundary);
    wait_limit = PREFIX_TOKENS * CHUNKS + 1024;
    $display("batch boundary: B's K packet took %0d cycles at the port", prefix_k_spans[0]);
    if (prefix_k_spans[0] > wait_limit) begin
      fail($sformatf("batch boundary: B's K packet took %0d cycles at the port, over %0d, so it waited for later queries",
                     prefix_k_spans[0], wait_limit));
    end
    for (int i = 0; i < 4; i++) begin
      tag_prefix_wait[8'(first_tag + i)] = 0;
    end
  endtask

  // The last query of batch 0 waits at the port behind a query whose queue
  // in bank 2 is full, and is first offered in the cycle in which the next
  // prefix's first K beat is taken. It belongs to the loaded prefix T and
  // must run on it. The queries still queued in bank 2 are then dropped by a
  // core reset, because they would take a prefix pass each.
  task automatic run_last_query_offered();
    longint start;

    fill_hold = 1'b1;
    queries_taken = 0;
    for (int i = 0; i < QUEUE_DEPTH + 2; i++) begin
      send_query($sformatf("queue%0d", 4 + i % 12), 2, 1'b0);
    end
    send_prefix(PREFIX_B, 1'b1);
    wait (queries_taken == QUEUE_DEPTH + 2);
    wait_clk(10);
    if (query_tvalid || !query_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    prefix_k_first_cycle = -1;
    send_query("queue0", 0, 1'b0);
    fill_hold = 1'b0;

    wait (prefix_k_first_cycle >= 0);
    if (!query_tvalid || query_tready || queries_taken != QUEUE_DEPTH + 2) begin
      fail("last query: the query of batch 0 is not offered and held when the next prefix's first K beat is taken");
    end
    start = cycle;
    while (expected[0].size() > 0) begin
      @(posedge clk);
      if (cycle - start > 3 * PREFIX_TOKENS * CHUNKS) begin
        fail("last query: the query offered at the next prefix's first K beat did not run on the loaded prefix");
        break;
      end
    end
    $display("last query: offered at the next prefix's first K beat, result %0d cycles later", cycle - start);
    core_reset_assert();
    core_reset_release(CORE_RESET_CYCLES);
    wait_clk(40);
  endtask

  // RUN: QUEUES AND READ-OUT

  task automatic run_queue();
    int     pass_cycles;
    longint release_cycle;
    string  cases [$];
    int     queries;

    pass_cycles = PREFIX_TOKENS * CHUNKS;
    query_prefix = PREFIX_T;
    send_prefix(PREFIX_T, 1'b0);
    wait_loaded(4000);

    // With the result stream stalled, the merge moves one of the first four
    // partials into the egress buffer and cannot start the others. Those
    // banks still have free slot pairs, so each must withdraw its offer and
    // run its next query. The second passes then end during the stall, and
    // every result leaves within one pass of the release.
    result_ready_enable = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      send_query($sformatf("queue%0d", bank), bank, 1'b0);
    end
    wait_clk(pass_cycles + 600);
    for (int bank = 0; bank < 4; bank++) begin
      send_query($sformatf("queue%0d", 4 + bank), bank, 1'b0);
    end
    wait_clk(pass_cycles + 600);
    result_ready_enable = 1'b1;
    release_cycle = cycle;
    wait_done(8000, "results after the stalled result stream");
    $display("last result %0d cycles after the stall", last_result_cycle - release_cycle);
    if (last_result_cycle - release_cycle > pass_cycles) begin
      fail($sformatf("last result %0d cycles after the stall ended: a bank waited for the merge instead of running its next query",
                     last_result_cycle - release_cycle));
    end

    // Thirty-three queries per bank fill every queue and use each of its 32
    // entries, and the extra query to bank 2 waits for a free entry. Cases
    // rotate so that neighbouring entries always hold different queries.
    for (int i = 0; i < 16; i++) begin
      cases.push_back($sformatf("queue%0d", i));
    end
    for (int i = 0; i < 8; i++) begin
      cases.push_back($sformatf("queue_suffix%0d", i));
    end
    cases.push_back("queue_exact");
    cases.push_back("queue_nan");
    for (int i = 0; i < 33; i++) begin
      for (int bank = 0; bank < 4; bank++) begin
        send_query(cases[(i + 7 * bank) % cases.size()], bank, 1'b0);
      end
    end
    send_query(cases[(33 + 7 * 2) % cases.size()], 2, 1'b0);
    queries = 8 + 4 * 33 + 1;
    wait_done(100000, "full queues");
    check_counters(queries, queries);
  endtask

  // RUN SELECTION

  string test_name;

  initial begin
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1234567 : seed * 32'h9e3779b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    $display("attn_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_prefixes();

    power_on();
    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        run_workload();
      end
      "peak": begin
        watchdog_cycles = 20000;
        run_peak();
      end
      "mixed": begin
        watchdog_cycles = 50000;
        run_mixed();
      end
      "stress": begin
        watchdog_cycles = 120000;
        run_stress();
      end
      "numeric": begin
        watchdog_cycles = 60000;
        run_numeric();
      end
      "reset_core": begin
        watchdog_cycles = 150000;
        run_reset_core();
      end
      "reset_other": begin
        watchdog_cycles = 250000;
        run_reset_other();
      end
      "ahb": begin
        watchdog_cycles = 60000;
        run_ahb();
      end
      "tap_mbist": begin
        watchdog_cycles = 60000;
        run_tap_mbist();
      end
      "batch": begin
        watchdog_cycles = 120000;
        run_batch();
      end
      "queue": begin
        watchdog_cycles = 260000;
        run_queue();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
    wait_clk(20);
    if (outstanding() > 0) begin
      fail($sformatf("%0d results never came", outstanding()));
    end
    finish_run();
  end

endmodule
