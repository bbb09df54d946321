`timescale 1ns/1ps

module tb_ahb_regs;

  import attn_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.23;
    forever #1.0 hclk = ~hclk;
  end

  logic core_sync_n;
  logic core_rst_n;
  logic hclk_rst_n;
  logic tck_rst_n;

  top_reset u_reset (
    .clk         (clk),
    .hclk        (hclk),
    .tck         (tck),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .trst_n      (1'b1),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .hclk_rst_n  (hclk_rst_n),
    .tck_rst_n   (tck_rst_n)
  );

  // AHB AND CORE SIGNALS
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic        hready_low = 1'b0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic        irq_core;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        prefix_loaded = 1'b0;
  logic        prefix_batch = 1'b0;
  logic        fill_open = 1'b0;
  logic [3:0]  bank_busy = 4'd0;
  logic        mbist_running = 1'b0;
  logic        mbist_done = 1'b0;
  logic        mbist_pass = 1'b0;
  logic [4:0]  events = 5'd0;                    // {prefix_loaded, mbist_done, query_len, fill_order, nan}
  logic        ev_result = 1'b0;
  logic        ev_query = 1'b0;

  assign hready = hreadyout && !hready_low;

  // DEVICES UNDER TEST
  top_ahb u_ahb (
    .hclk         (hclk),
    .hrst_n       (hclk_rst_n),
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
    .core_reset_n (core_sync_n),
    .irq_core     (irq_core),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  top_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hrst_n_async     (hclk_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .irq_core         (irq_core),
    .prefix_loaded    (prefix_loaded),
    .prefix_batch     (prefix_batch),
    .fill_open        (fill_open),
    .bank_busy        (bank_busy),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_pass       (mbist_pass),
    .ev_nan           (events[0]),
    .ev_fill_order    (events[1]),
    .ev_query_len     (events[2]),
    .ev_mbist_done    (events[3]),
    .ev_prefix_loaded (events[4]),
    .ev_result        (ev_result),
    .ev_query         (ev_query)
  );

  int errors = 0;
  bit checks_on = 0;                              // set once every domain has been reset

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // REGISTER MODEL
  // Follows the accesses that the core side really makes, so the expected
  // values stay right when a reset cuts a transfer at any point.
  logic [4:0]  model_status;
  logic [4:0]  model_enable;
  logic [31:0] model_results;
  logic [31:0] model_queries;
  logic [31:0] model_read;                        // value of the last read access
  logic        pending;                           // a request has risen and is not yet served
  logic        pending_write;
  logic [11:0] pending_addr;
  logic [31:0] pending_wdata;
  logic        request_last;
  int          access_count = 0;
  int          request_count = 0;
  logic        bad_model = 1'b0;

  function automatic logic [31:0] model_value(input logic [11:0] addr);
    case (addr[11:2])
      10'h000: model_value = PART_ID;
      10'h001: model_value = {22'd0, mbist_pass, mbist_done, mbist_running, bank_busy, fill_open,
                              prefix_batch, prefix_loaded};
      10'h002: model_value = {27'd0, model_status};
      10'h003: model_value = {27'd0, model_enable};
      10'h004: model_value = model_results;
      10'h005: model_value = model_queries;
      default: model_value = 32'd0;
    endcase
  endfunction

  always @(posedge hclk) begin
    if (reg_req && !request_last && checks_on) begin
      if (reg_ack) begin
        fail_check("reg_req rose while reg_ack was high");
      end
      pending       = 1'b1;
      pending_write = reg_write;
      pending_addr  = reg_addr;
      pending_wdata = reg_wdata;
      request_count++;
    end else if (checks_on && reg_req && (reg_addr !== pending_addr || reg_write !== pending_write
                             || reg_wdata !== pending_wdata)) begin
      fail_check("request fields changed while reg_req was high");
    end
    request_last = reg_req;
  end

  always @(posedge clk) begin
    logic [4:0] clear;
    clear = 5'd0;
    if (!core_rst_n || !u_regs.fabric_up) begin
      pending = 1'b0;
    end
    if (!core_rst_n) begin
      model_status  = 5'd0;
      model_enable  = 5'd0;
      model_results = 32'd0;
      model_queries = 32'd0;
    end else begin
      if (u_regs.access && checks_on) begin
        access_count++;
        if (!pending) begin
          fail_check("core-side access without a new request (phantom or replay)");
        end else if (u_regs.access_write !== pending_write || u_regs.access_word !== pending_addr[11:2]
                     || (pending_write && u_regs.access_wdata !== pending_wdata[4:0])) begin
          fail_check("core-side access does not match the request");
        end
        pending = 1'b0;
        if (pending_write) begin
          if (pending_addr[11:2] == 10'h002) clear = pending_wdata[4:0];
          if (pending_addr[11:2] == 10'h003) model_enable = pending_wdata[4:0];
        end else begin
          model_read = model_value(pending_addr) ^ {31'd0, bad_model};
        end
      end
      model_status = (model_status & ~clear) | events;
      if (ev_result) model_results = model_results + 1;
      if (ev_query) model_queries = model_queries + 1;
    end
  end

  // ERROR RESPONSE CHECK
  logic resp_last = 1'b0;
  logic readyout_last = 1'b1;

  always @(posedge hclk) begin
    if (hclk_rst_n && checks_on) begin
      if (resp_last && !readyout_last && !(hresp && hreadyout)) begin
        fail_check("ERROR response did not end with hresp and hreadyout high");
      end
      if (hresp && hreadyout && !(resp_last && !readyout_last)) begin
        fail_check("ERROR response without its first cycle");
      end
    end
    resp_last     = hresp;
    readyout_last = hreadyout;
  end

  // AHB MASTER
  // Transfers are pipelined: the next address phase is driven during the data
  // phase of the previous one, as an AHB-Lite master does.
  localparam int MAX_TRANSFERS = 8;

  int          transfer_total;
  logic        transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_addr  [MAX_TRANSFERS];
  logic [2:0]  transfer_size  [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  logic        transfer_error [MAX_TRANSFERS];
  logic        transfer_done  [MAX_TRANSFERS];
  int          transfer_wait  [MAX_TRANSFERS];
  bit          master_abort = 0;

  task automatic add_transfer(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata);
    transfer_write[transfer_total] = write;
    transfer_addr[transfer_total]  = addr;
    transfer_size[transfer_total]  = size;
    transfer_wdata[transfer_total] = wdata;
    transfer_done[transfer_total]  = 1'b0;
    transfer_error[transfer_total] = 1'b0;
    transfer_wait[transfer_total]  = 0;
    transfer_total++;
  endtask

  task automatic run_transfers();
    int issued;
    int data_index;
    int completed;
    int cycles;
    issued = 0;
    data_index = -1;
    completed = 0;
    cycles = 0;
    while (completed < transfer_total && !master_abort && cycles < 200) begin
      if (issued < transfer_total) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = transfer_addr[issued];
        hwrite = transfer_write[issued];
        hsize  = transfer_size[issued];
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
      end
      if (data_index >= 0) begin
        hwdata = transfer_wdata[data_index];
      end
      @(posedge hclk);
      cycles++;
      if (master_abort) begin
        break;
      end
      if (data_index >= 0 && !hready) begin
        transfer_wait[data_index]++;
      end
      if (hready) begin
        if (data_index >= 0) begin
          transfer_rdata[data_index] = hrdata;
          transfer_error[data_index] = hresp;
          transfer_done[data_index]  = 1'b1;
          completed++;
        end
        if (issued < transfer_total) begin
          data_index = issued;
          issued++;
        end else begin
          data_index = -1;
        end
      end
      #0.2;
    end
    hsel   = 1'b0;
    htrans = 2'b00;
    if (cycles >= 200) begin
      fail_check("AHB transfer did not complete within 200 hclk cycles");
    end
  endtask

  // One access with its result checked against the model. ERROR is accepted
  // only where the caller allows it.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input bit error_allowed, output logic [31:0] rdata, output logic error);
    transfer_total = 0;
    add_transfer(write, addr, 3'd2, wdata);
    run_transfers();
    rdata = transfer_rdata[0];
    error = transfer_error[0];
    if (!transfer_done[0]) begin
      error = 1'b1;
    end else if (error && !error_allowed) begin
      fail_check($sformatf("unexpected ERROR at 0x%03h", addr));
    end else if (!error && !write && rdata !== model_read) begin
      fail_check($sformatf("read 0x%03h returned %08h, expected %08h", addr, rdata, model_read));
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        error;
    access(1'b1, addr, wdata, 1'b0, unused, error);
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, addr, 32'd0, 1'b0, rdata, error);
    if (!error && rdata !== expected) begin
      fail_check($sformatf("register 0x%03h is %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  task automatic idle_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #0.2;
  endtask

  task automatic pulse_events(input logic [4:0] bits);
    @(posedge clk);
    #0.1;
    events = bits;
    @(posedge clk);
    #0.1;
    events = 5'd0;
  endtask

  // TESTS
  task automatic test_reset_values();
    check_reg(12'h000, 32'ha7700100 | 32'(LANES));
    check_reg(12'h004, {22'd0, mbist_pass, mbist_done, mbist_running, bank_busy, fill_open,
                        prefix_batch, prefix_loaded});
    check_reg(12'h008, 32'd0);
    check_reg(12'h00c, 32'd0);
    check_reg(12'h010, 32'd0);
    check_reg(12'h014, 32'd0);
    check_reg(12'h018, 32'd0);
    check_reg(12'h100, 32'd0);
    check_reg(12'hffc, 32'd0);
    if (irq !== 1'b0) fail_check("irq high after reset");
  endtask

  task automatic test_status_fields();
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      {mbist_pass, mbist_done, mbist_running, bank_busy, fill_open, prefix_batch, prefix_loaded} = 10'(1 << bit_index);
      check_reg(12'h004, 32'(1 << bit_index));
    end
    {mbist_pass, mbist_done, mbist_running, bank_busy, fill_open, prefix_batch, prefix_loaded} = 10'h2b5;
    check_reg(12'h004, 32'h2b5);
  endtask

  task automatic test_read_write();
    write_reg(12'h00c, 32'hffffffff);
    check_reg(12'h00c, 32'h1f);
    write_reg(12'h00c, 32'h0000000a);
    check_reg(12'h00c, 32'h0a);
    write_reg(12'h000, 32'h12345678);
    write_reg(12'h004, 32'hffffffff);
    write_reg(12'h010, 32'hffffffff);
    write_reg(12'h014, 32'hffffffff);
    write_reg(12'h020, 32'hffffffff);
    check_reg(12'h000, PART_ID);
    check_reg(12'h010, model_results);
    check_reg(12'h014, model_queries);
    check_reg(12'h020, 32'd0);
    check_reg(12'h00c, 32'h0a);
    write_reg(12'h00c, 32'h0);
  endtask

  task automatic test_back_to_back();
    transfer_total = 0;
    add_transfer(1'b1, 12'h00c, 3'd2, 32'h15);
    add_transfer(1'b0, 12'h00c, 3'd2, 32'd0);
    add_transfer(1'b1, 12'h00c, 3'd1, 32'h1f);
    add_transfer(1'b0, 12'h000, 3'd2, 32'd0);
    add_transfer(1'b0, 12'h00c, 3'd2, 32'd0);
    add_transfer(1'b1, 12'h00c, 3'd2, 32'h00);
    run_transfers();
    if (transfer_error[0] || transfer_error[1] || !transfer_error[2] || transfer_error[3]
        || transfer_error[4] || transfer_error[5]) begin
      fail_check("back-to-back transfers: wrong responses");
    end
    if (transfer_rdata[1] !== 32'h15 || transfer_rdata[3] !== PART_ID || transfer_rdata[4] !== 32'h15) begin
      fail_check($sformatf("back-to-back transfers: read %08h %08h %08h", transfer_rdata[1],
                           transfer_rdata[3], transfer_rdata[4]));
    end
  endtask

  task automatic test_sizes();
    int requests;
    requests = request_count;
    write_reg(12'h00c, 32'h03);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer_total = 0;
        add_transfer(1'b1, 12'h00c, 3'(size), 32'h1c);
        add_transfer(1'b0, 12'h00c, 3'(size), 32'd0);
        run_transfers();
        if (!transfer_error[0] || !transfer_error[1]) begin
          fail_check($sformatf("hsize %0d did not give ERROR", size));
        end
        if (transfer_wait[0] != 1 || transfer_wait[1] != 1) begin
          fail_check($sformatf("hsize %0d ERROR took %0d and %0d wait cycles", size,
                               transfer_wait[0], transfer_wait[1]));
        end
      end
    end
    if (request_count != requests + 1) begin
      fail_check("an ERROR transfer reached the core");
    end
    check_reg(12'h00c, 32'h03);
  endtask

  task automatic test_no_transfer();
    int requests;
    requests = request_count;
    // Not selected
    hsel = 1'b0;
    htrans = 2'b10;
    idle_hclk(3);
    // IDLE and BUSY
    hsel = 1'b1;
    htrans = 2'b00;
    idle_hclk(3);
    htrans = 2'b01;
    idle_hclk(3);
    // Another slave holds hready low
    htrans = 2'b10;
    hready_low = 1'b1;
    idle_hclk(3);
    hsel = 1'b0;
    htrans = 2'b00;
    idle_hclk(1);
    hready_low = 1'b0;
    idle_hclk(10);
    if (request_count != requests || hreadyout !== 1'b1) begin
      fail_check("a cycle without a valid address phase started a transfer");
    end
  endtask

  task automatic test_interrupts();
    write_reg(12'h00c, 32'h00);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pulse_events(5'(1 << bit_index));
      check_reg(12'h008, 32'(1 << bit_index));
      idle_hclk(4);
      if (irq !== 1'b0) fail_check("irq high with its enable clear");
      write_reg(12'h00c, 32'(1 << bit_index));
      idle_hclk(6);
      if (irq !== 1'b1) fail_check($sformatf("irq low for enabled bit %0d", bit_index));
      write_reg(12'h008, 32'(~(1 << bit_index)));
      check_reg(12'h008, 32'(1 << bit_index));
      write_reg(12'h008, 32'(1 << bit_index));
      check_reg(12'h008, 32'd0);
      idle_hclk(6);
      if (irq !== 1'b0) fail_check("irq still high after W1C");
    end

    // An event in the cycle of the W1C write stays set.
    pulse_events(5'h1f);
    fork
      write_reg(12'h008, 32'h1f);
      begin
        wait (u_regs.access === 1'b1);
        events = 5'h04;
        @(posedge clk);
        #0.1;
        events = 5'd0;
      end
    join
    check_reg(12'h008, 32'h04);
    write_reg(12'h008, 32'h04);
    write_reg(12'h00c, 32'h00);
    check_reg(12'h008, 32'h00);
  endtask

  task automatic test_counters();
    logic [31:0] results_before;
    logic [31:0] queries_before;
    results_before = model_results;
    queries_before = model_queries;
    for (int pulse = 0; pulse < 37; pulse++) begin
      @(posedge clk);
      #0.1;
      ev_result = 1'b1;
      ev_query = (pulse % 3 == 0);
    end
    @(posedge clk);
    #0.1;
    ev_result = 1'b0;
    ev_query = 1'b0;
    check_reg(12'h010, results_before + 32'd37);
    check_reg(12'h014, queries_before + 32'd13);
  endtask

  // RESET SWEEPS
  // A write of IRQ_ENABLE is started and a reset asserted at a given core
  // cycle after its address phase, so that it hits every step of the
  // handshake in both domains.
  logic [31:0] sweep_value;
  int          outcome_okay [3];                  // per sweep: core, fabric, both
  int          outcome_error [3];

  task automatic count_outcome(input int sweep, input logic error);
    if (error) outcome_error[sweep]++;
    else outcome_okay[sweep]++;
  endtask

  task automatic recover_after_core_reset(input string name, input int offset);
    logic [31:0] rdata;
    logic        error;
    int          attempts;
    attempts = 0;
    error = 1'b1;
    while (error && attempts < 8) begin
      access(1'b0, 12'h00c, 32'd0, 1'b1, rdata, error);
      attempts++;
    end
    if (error) begin
      fail_check($sformatf("%s offset %0d: no OKAY within 8 accesses after release", name, offset));
    end else if (rdata !== 32'd0) begin
      fail_check($sformatf("%s offset %0d: IRQ_ENABLE is %08h after the core reset", name, offset, rdata));
    end
  endtask

  task automatic sweep_core_reset(input int offset, input bit read);
    logic [31:0] rdata;
    logic        error;
    write_reg(12'h00c, 32'h11);
    fork
      begin
        access(read, 12'h00c, 32'h1f, 1'b1, rdata, error);
        count_outcome(0, error);
        // A second access while the core is held in reset
        access(1'b0, 12'h00c, 32'h0, 1'b1, rdata, error);
      end
      begin
        @(posedge hclk);
        repeat (offset) @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join
    wait (rst_n === 1'b1);
    recover_after_core_reset(read ? "core reset, read" : "core reset, write", offset);
  endtask

  task automatic sweep_fabric_reset(input int offset, input bit read);
    logic [31:0] rdata;
    logic        error;
    logic [31:0] previous;
    logic [31:0] results_before;
    int          events_sent;
    previous = read ? 32'h0b : 32'h0c;
    sweep_value = read ? 32'h0b : 32'h13;
    write_reg(12'h00c, previous);
    events_sent = 0;
    results_before = model_results;
    master_abort = 0;
    fork
      begin
        access(read, 12'h00c, sweep_value, 1'b1, rdata, error);
        count_outcome(1, error);
      end
      begin
        @(posedge hclk);
        repeat (offset) @(posedge clk);
        #0.3;
        hresetn = 1'b0;
        #0.1;
        wait (hclk_rst_n === 1'b0);
        master_abort = 1;
        // The core keeps running and counting through the fabric reset.
        repeat (4) begin
          @(posedge hclk);
          ev_result = 1'b1;
          @(posedge clk);
          #0.1;
          ev_result = 1'b0;
          events_sent++;
        end
        #0.3;
        hresetn = 1'b1;
      end
    join
    master_abort = 0;
    hsel = 1'b0;
    htrans = 2'b00;
    wait (hclk_rst_n === 1'b1);
    #0.2;

    // First access after release goes to another register.
    access(1'b0, 12'h010, 32'd0, 1'b0, rdata, error);
    if (!error && rdata !== results_before + 32'(events_sent)) begin
      fail_check($sformatf("fabric reset offset %0d: RESULTS %0d, expected %0d", offset, rdata,
                           results_before + 32'(events_sent)));
    end
    access(1'b0, 12'h00c, 32'd0, 1'b0, rdata, error);
    if (rdata !== previous && rdata !== sweep_value) begin
      fail_check($sformatf("fabric reset offset %0d: IRQ_ENABLE %08h", offset, rdata));
    end
    write_reg(12'h00c, 32'h00);
  endtask

  task automatic sweep_both_resets(input int offset);
    logic [31:0] rdata;
    logic        error;
    write_reg(12'h00c, 32'h11);
    master_abort = 0;
    fork
      begin
        access(1'b1, 12'h00c, 32'h1f, 1'b1, rdata, error);
        count_outcome(2, error);
      end
      begin
        @(posedge hclk);
        repeat (offset) @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #0.1;
        wait (hclk_rst_n === 1'b0);
        master_abort = 1;
        repeat (4) @(posedge hclk);
        #0.3;
        hresetn = 1'b1;
        repeat (12) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join
    master_abort = 0;
    hsel = 1'b0;
    htrans = 2'b00;
    wait (hclk_rst_n === 1'b1 && rst_n === 1'b1);
    #0.2;
    recover_after_core_reset("both resets", offset);
  endtask

  // SEQUENCE
  int transfer_cycles;

  // Assertions sample random start values before the first reset edge, so
  // they are switched on once every domain has been reset.
  initial begin
`ifdef VERILATOR
    $assertoff;
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    $asserton;
`endif
  end

  initial begin
    if ($test$plusargs("bad_model")) begin
      bad_model = 1'b1;
    end

    repeat (20) @(posedge clk);
    if ((^{hreadyout, hresp, irq, reg_req, reg_ack, irq_core}) === 1'bx) begin
      fail_check("control outputs unknown during reset");
    end
    checks_on = 1;
    #0.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge clk);
    if ((^{hreadyout, hresp, irq, reg_req, reg_ack, irq_core, hrdata}) === 1'bx) begin
      fail_check("outputs unknown after reset");
    end
    idle_hclk(2);

    test_reset_values();
    test_status_fields();
    test_read_write();
    test_back_to_back();
    test_sizes();
    test_no_transfer();
    test_interrupts();
    test_counters();
    {mbist_pass, mbist_done, mbist_running, bank_busy, fill_open, prefix_batch, prefix_loaded} = 10'h155;

    // Length of one transfer in core cycles, to size the sweeps
    begin
      realtime start_time;
      start_time = $realtime;
      write_reg(12'h00c, 32'h00);
      transfer_cycles = int'(($realtime - start_time) / 1.0) + 1;
      $display("INFO one write takes %0d core cycles", transfer_cycles);
    end

    for (int offset = 0; offset < transfer_cycles + 8; offset++) begin
      sweep_core_reset(offset, 1'b0);
      sweep_core_reset(offset, 1'b1);
    end
    for (int offset = 0; offset < transfer_cycles + 8; offset++) begin
      sweep_fabric_reset(offset, 1'b0);
      sweep_fabric_reset(offset, 1'b1);
    end
    for (int offset = 0; offset < transfer_cycles + 8; offset++) begin
      sweep_both_resets(offset);
    end

    test_reset_values();
    test_read_write();

    $display("INFO %0d requests, %0d core accesses", request_count, access_count);
    $display("INFO interrupted transfers OKAY/ERROR or cut: core reset %0d/%0d, fabric reset %0d/%0d, both %0d/%0d",
             outcome_okay[0], outcome_error[0], outcome_okay[1], outcome_error[1], outcome_okay[2],
             outcome_error[2]);
    if (errors == 0) $display("PASS tb_ahb_regs");
    else $display("FAIL tb_ahb_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_ahb_regs: watchdog");
    $finish;
  end

endmodule
