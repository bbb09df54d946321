// Control and status registers on the core clock, reached through the AHB handshake.
module top_regs
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hrst_n_async,

  // REGISTER HANDSHAKE
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq_core,

  // STATUS
  input  logic        prefix_loaded,
  input  logic        prefix_batch,
  input  logic        fill_open,
  input  logic [3:0]  bank_busy,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_pass,

  // EVENTS
  input  logic        ev_nan,
  input  logic        ev_fill_order,
  input  logic        ev_query_len,
  input  logic        ev_mbist_done,
  input  logic        ev_prefix_loaded,
  input  logic        ev_result,
  input  logic        ev_query
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_RESULTS    = 10'h004;
  localparam logic [9:0] ADDR_QUERIES    = 10'h005;

  logic        req_seen;
  logic        fabric_up;
  logic        capture;
  logic        access_ready;                      // fields captured, access due this cycle
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;                       // word offset, haddr[11:2]
  logic [4:0]  access_wdata;                      // only the IRQ bits are writable
  logic [31:0] read_value;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;
  logic [31:0] results;
  logic [31:0] queries;
  logic [9:0]  status;

  // SYNCHRONIZERS
  cdc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_seen)
  );

  cdc_sync u_fabric_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hrst_n_async),
    .q     (fabric_up)
  );

  // HANDSHAKE
  // The address, data and direction are held by the hclk side while reg_req is
  // high. They are taken into core registers in the cycle the request is seen,
  // and the access is made from those registers one cycle later. It is made
  // only while fabric_up is still high, so an access that hresetn overtakes
  // between capture and access is dropped.
  assign capture = fabric_up && req_seen && !reg_ack && !access_ready;
  assign access  = access_ready && fabric_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ready <= 1'b0;
      reg_ack      <= 1'b0;
      access_write <= 1'b0;
      access_word  <= 10'd0;
      access_wdata <= 5'd0;
    end else if (!fabric_up) begin
      access_ready <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      access_ready <= capture;
      if (capture) begin
        access_write <= reg_write;
        access_word  <= reg_addr[11:2];
        access_wdata <= reg_wdata[4:0];
      end
      if (access) begin
        reg_ack <= 1'b1;
      end else if (!req_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // READ DATA
  assign status = {mbist_pass, mbist_done, mbist_running, bank_busy, fill_open, prefix_batch, prefix_loaded};

  always_comb begin
    case (access_word)
      ADDR_ID:         read_value = PART_ID;
      ADDR_STATUS:     read_value = {22'd0, status};
      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDR_RESULTS:    read_value = results;
      ADDR_QUERIES:    read_value = queries;
      default:         read_value = 32'd0;
    endcase
  end

  // reg_rdata has no reset. A core reset clears reg_ack at once, but hclk still
  // sees the acknowledge high for two more cycles and may take the data then.
  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      reg_rdata <= read_value;
    end
  end

  // INTERRUPTS
  // An event in the same cycle as a W1C write of its bit stays set.
  assign irq_events = {ev_prefix_loaded, ev_mbist_done, ev_query_len, ev_fill_order, ev_nan};
  assign irq_clear  = (access && access_write && access_word == ADDR_IRQ_STATUS) ? access_wdata : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq_core   <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (access && access_write && access_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata;
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results <= 32'd0;
      queries <= 32'd0;
    end else begin
      if (ev_result) begin
        results <= results + 32'd1;
      end
      if (ev_query) begin
        queries <= queries + 32'd1;
      end
    end
  end

  // HANDSHAKE CHECKS
  ack_only_on_request : assert property (@(posedge clk) disable iff (!rst_n)
    !(reg_ack && !$past(reg_ack)) || $past(req_seen));

endmodule
