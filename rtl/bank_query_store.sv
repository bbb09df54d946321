// Query queue of a bank: the 64x256 macro, tag and length flops, and the Q register.
module bank_query_store
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   test_mode,

  // QUERY BEATS
  input  logic                   beat_valid,
  input  logic                   beat_half,
  input  logic [BEAT_W-1:0]      beat_data,
  input  logic [TAG_W-1:0]       beat_tag,
  input  logic [LEN_W-1:0]       beat_len,
  output logic                   query_credit,

  // Q REGISTER LOAD
  output logic                   waiting,
  input  logic                   load,
  output logic                   loaded,
  output logic [TAG_W-1:0]       loaded_tag,
  output logic [LEN_W-1:0]       loaded_len,

  // CHUNK SELECT
  input  logic [CHUNK_IDX_W-1:0] chunk,
  output logic [CHUNK_W-1:0]     q_chunk,

  // MBIST BUS
  input  logic                   mbist_en,
  input  logic                   mbist_we,
  input  logic                   mbist_re,
  input  logic [7:0]             mbist_addr,
  input  logic                   mbist_data,
  input  logic                   mbist_checker,
  output logic                   mbist_err
);

  localparam int ENTRY_W = $clog2(QUEUE_DEPTH);

  logic [ENTRY_W-1:0] write_entry;
  logic [ENTRY_W-1:0] read_entry;
  logic [ENTRY_W:0]   count;
  logic [TAG_W-1:0]   entry_tag [QUEUE_DEPTH];
  logic [LEN_W-1:0]   entry_len [QUEUE_DEPTH];
  logic               entry_done;

  logic               load_active;
  logic               read_half;
  logic               reads_done;
  logic               read_issue;
  logic               capture_valid;
  logic               capture_half;
  logic               capture_last;

  logic               macro_ce;
  logic [5:0]         macro_addr;
  logic [BEAT_W-1:0]  rdata;
  logic [1:0]         q_clock;
  logic [BEAT_W-1:0]  q_half [2];
  logic [CHUNK_W-1:0] q_chunks [CHUNKS];

  // QUEUE POINTERS
  assign entry_done   = beat_valid & beat_half;
  assign capture_last = capture_valid & capture_half;
  assign waiting      = (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_entry <= '0;
      read_entry  <= '0;
      count       <= '0;
    end else begin
      if (entry_done) begin
        write_entry <= write_entry + 1'b1;
      end
      if (capture_last) begin
        read_entry <= read_entry + 1'b1;
      end
      count <= count + entry_done - capture_last;
    end
  end

  // Each entry has its own clock gate in place of a load mux on its 16 flops
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [TAG_W-1:0] tag;
    logic [LEN_W-1:0] len;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_done && write_entry == ENTRY_W'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tag <= beat_tag;
      len <= beat_len;
    end

    assign entry_tag[e] = tag;
    assign entry_len[e] = len;
  end

  // LOAD SEQUENCE
  // A query beat owns the macro in its cycle, so the two reads of a load wait for free cycles
  assign read_issue = load_active & ~reads_done & ~beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      load_active   <= 1'b0;
      read_half     <= 1'b0;
      reads_done    <= 1'b0;
      capture_valid <= 1'b0;
      capture_half  <= 1'b0;
      loaded        <= 1'b0;
      loaded_tag    <= '0;
      loaded_len    <= '0;
    end else begin
      capture_valid <= read_issue;
      capture_half  <= read_half;
      loaded        <= capture_last;
      if (load) begin
        load_active <= 1'b1;
        read_half   <= 1'b0;
        reads_done  <= 1'b0;
      end else if (capture_last) begin
        load_active <= 1'b0;
      end else if (read_issue) begin
        read_half  <= 1'b1;
        reads_done <= read_half;
      end
      if (capture_last) begin
        loaded_tag <= entry_tag[read_entry];
        loaded_len <= entry_len[read_entry];
      end
    end
  end

  assign query_credit = loaded;

  // QUERY MACRO
  assign macro_ce   = beat_valid | read_issue;
  assign macro_addr = beat_valid ? {write_entry, beat_half} : {read_entry, read_half};

  sram_64x256 u_query_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .ce            (macro_ce),
    .we            (beat_valid),
    .addr          (macro_addr),
    .wdata         (beat_data),
    .rdata         (rdata),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .mbist_err     (mbist_err)
  );

  // Q REGISTER
  for (genvar h = 0; h < 2; h++) begin : g_q_half
    logic              capture;
    logic [BEAT_W-1:0] word;

    assign capture = (capture_valid & (capture_half == 1'(h))) | ~rst_n;

    clock_gate u_q_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_mode),
      .gated_clk   (q_clock[h])
    );

    always_ff @(posedge q_clock[h]) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= rdata;
      end
    end

    assign q_half[h] = word;
  end

  // CHUNK SELECT
  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    assign q_chunks[c] = q_half[c / (CHUNKS / 2)][(c % (CHUNKS / 2))*CHUNK_W +: CHUNK_W];
  end

  assign q_chunk = q_chunks[chunk];

  // CHECKS
  a_queue_credit : assert property (@(posedge clk) disable iff (!rst_n)
    !beat_valid || beat_half || count < (ENTRY_W+1)'(QUEUE_DEPTH));

endmodule
