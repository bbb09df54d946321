// Four-state run of top_merge and top_egress: no unknown control output after reset.
module top_merge_x_tb;

  import attn_pkg::*;

  localparam int WORDS   = 13 + 3 * DIM;
  localparam int QUERIES = 12;
  localparam int F_TAG    = 0;
  localparam int F_T0     = 1;
  localparam int F_EMPTY  = 2;
  localparam int F_BANK   = 3;
  localparam int F_M_P    = 4;
  localparam int F_L_P    = 5;
  localparam int F_M_S    = 6;
  localparam int F_L_S    = 7;
  localparam int F_STATUS = 8;
  localparam int F_ACC_P  = 9;
  localparam int F_ACC_S  = 9 + DIM;
  localparam int F_OUT    = 9 + 2 * DIM;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [BANKS-1:0]             part_ready;
  logic [BANKS-1:0][TAG_W-1:0]  part_tag;
  logic [BANKS-1:0][7:0]        part_t0;
  logic [BANKS-1:0]             part_empty;
  logic [BANKS-1:0][31:0]       part_m_p;
  logic [BANKS-1:0][31:0]       part_l_p;
  logic [BANKS-1:0][31:0]       part_m_s;
  logic [BANKS-1:0][31:0]       part_l_s;
  logic [BANKS-1:0]             part_valid;
  logic [BANKS-1:0][PART_W-1:0] part_data;
  logic [BANKS-1:0]             part_req;
  logic [BANKS-1:0]             part_release;
  logic                         merge_valid;
  logic [15:0]                  merge_data;
  logic [TAG_W-1:0]             merge_tag;
  logic [7:0]                   merge_t0;
  logic [1:0]                   merge_bank;
  logic                         merge_empty;
  logic                         egress_free;
  logic                         merge_idle;
  logic                         res_tvalid;
  logic                         res_tready;
  logic [BEAT_W-1:0]            res_tdata;
  logic                         res_tlast;
  logic [TAG_W-1:0]             res_tid;
  logic [RES_USER_W-1:0]        res_tuser;
  logic                         ev_result;
  logic                         ev_nan;

  top_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .part_ready   (part_ready),
    .part_tag     (part_tag),
    .part_t0      (part_t0),
    .part_empty   (part_empty),
    .part_m_p     (part_m_p),
    .part_l_p     (part_l_p),
    .part_m_s     (part_m_s),
    .part_l_s     (part_l_s),
    .part_valid   (part_valid),
    .part_data    (part_data),
    .part_req     (part_req),
    .part_release (part_release),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_tag    (merge_tag),
    .merge_t0     (merge_t0),
    .merge_bank   (merge_bank),
    .merge_empty  (merge_empty),
    .egress_free  (egress_free),
    .merge_idle   (merge_idle)
  );

  top_egress u_egress (
    .clk         (clk),
    .rst_n       (rst_n),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_tag   (merge_tag),
    .merge_t0    (merge_t0),
    .merge_bank  (merge_bank),
    .merge_empty (merge_empty),
    .egress_free (egress_free),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tid     (res_tid),
    .res_tuser   (res_tuser),
    .ev_result   (ev_result),
    .ev_nan      (ev_nan)
  );

  // QUERIES
  logic [31:0] query_word [QUERIES][WORDS];
  int          errors = 0;

  initial begin
    string       path;
    int          file;
    logic [31:0] value;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int query = 0; query < QUERIES; query++) begin
      for (int word = 0; word < WORDS; word++) begin
        if ($fscanf(file, "%h", value) != 1) begin
          $fatal(1, "short file %s", path);
        end
        query_word[query][word] = value;
      end
    end
    $fclose(file);
  end

  // CONTROL OUTPUTS
  logic [31:0] control;
  int          checked_cycles = 0;

  assign control = {part_req, part_release, merge_valid, merge_idle, egress_free, res_tvalid, res_tlast,
                    ev_result, ev_nan, res_tid, res_tuser[8:0]};

  // Checks start one clock edge into the reset
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end
    if (reset_edges >= 1) begin
      checked_cycles <= checked_cycles + 1;
      if ($isunknown(control)) begin
        if (errors < 10) begin
          $display("FAIL control output unknown at %0t: %b", $time, control);
        end
        errors++;
      end
    end
  end

  // BANKS, ONE QUERY AT A TIME
  // Each request is answered LATENCY cycles later, prefix word then suffix word, as a bank does
  localparam int LATENCY = 40;

  int serving = -1;
  int serving_bank = 0;
  int cycle = 0;
  int chunk = 0;
  int due [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n && serving >= 0 && part_req[serving_bank]) begin
      due.push_back(cycle + LATENCY);
    end
  end

  initial begin
    logic [PART_W-1:0] word;
    forever begin
      @(negedge clk);
      if (due.size() != 0 && due[0] == cycle) begin
        void'(due.pop_front());
        for (int lane = 0; lane < LANES; lane++) begin
          word[32*lane +: 32] = query_word[serving][F_ACC_P + LANES * chunk + lane];
        end
        part_data[serving_bank]  = word;
        part_valid[serving_bank] = 1'b1;
        @(negedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          word[32*lane +: 32] = query_word[serving][F_ACC_S + LANES * chunk + lane];
        end
        part_data[serving_bank] = word;
        chunk++;
        @(negedge clk);
        part_valid[serving_bank] = 1'b0;
      end
    end
  end

  initial begin
    part_ready = '0;
    part_valid = '0;
    part_data  = '0;
    part_tag   = '0;
    part_t0    = '0;
    part_empty = '0;
    part_m_p   = '0;
    part_l_p   = '0;
    part_m_s   = '0;
    part_l_s   = '0;
    res_tready = 1'b1;

    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    for (int query = 0; query < QUERIES; query++) begin
      int bank;
      bank         = query_word[query][F_BANK];
      serving      = query;
      serving_bank = bank;
      chunk        = 0;
      @(negedge clk);
      part_tag[bank]   = query_word[query][F_TAG][TAG_W-1:0];
      part_t0[bank]    = query_word[query][F_T0][7:0];
      part_empty[bank] = query_word[query][F_EMPTY][0];
      part_m_p[bank]   = query_word[query][F_M_P];
      part_l_p[bank]   = query_word[query][F_L_P];
      part_m_s[bank]   = query_word[query][F_M_S];
      part_l_s[bank]   = query_word[query][F_L_S];
      part_ready[bank] = 1'b1;
      while (!part_release[bank]) begin
        @(negedge clk);
      end
      if (chunk != CHUNKS) begin
        $display("FAIL part_release after %0d chunks", chunk);
        errors++;
      end
      @(negedge clk);
      part_ready[bank] = 1'b0;
      forever begin
        @(posedge clk);
        if (res_tvalid && res_tlast && res_tready) begin
          break;
        end
      end
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (!merge_idle) begin
      $display("FAIL merge not idle at the end");
      errors++;
    end
    if (errors == 0 && checked_cycles > 0) begin
      $display("PASS top_merge four-state: %0d queries, %0d cycles without an unknown control output",
               QUERIES, checked_cycles);
    end else begin
      $display("FAIL top_merge four-state: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // RESULTS
  int beat = 0;

  always @(posedge clk) begin
    if (rst_n && res_tvalid && res_tready) begin
      for (int index = 0; index < BEAT_W / 16; index++) begin
        if (res_tdata[16*index +: 16] !== query_word[serving][F_OUT + 16 * beat + index][15:0]) begin
          $display("FAIL query %0d element %0d: %h, want %h", serving, 16 * beat + index,
                   res_tdata[16*index +: 16], query_word[serving][F_OUT + 16 * beat + index][15:0]);
          errors++;
        end
      end
      if (res_tuser !== {query_word[serving][F_STATUS][7:0], query_word[serving][F_T0][7:0]}) begin
        $display("FAIL query %0d TUSER %h", serving, res_tuser);
        errors++;
      end
      beat = (beat + 1) % 4;
    end
  end

endmodule
