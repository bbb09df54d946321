`timescale 1ns/1ps

module tb_reset_sync;

  localparam int SYNC  = 0;                       // reset_sync alone, on a 20 ns clock
  localparam int TAP   = 1;                       // top_reset, trst_n to tck_rst_n
  localparam int FABRIC = 2;                      // top_reset, hresetn to hclk_rst_n

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic sync_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.71;
    forever #1.0 hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  initial begin
    #7.9;
    forever #10.0 sync_clk = ~sync_clk;
  end

  // DEVICES UNDER TEST
  logic sync_rst_n = 1'b1;
  logic sync_q;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  logic core_sync_n;
  logic core_rst_n;
  logic hclk_rst_n;
  logic tck_rst_n;

  reset_sync u_sync (
    .clk   (sync_clk),
    .rst_n (sync_rst_n),
    .q     (sync_q)
  );

  top_reset u_reset (
    .clk         (clk),
    .hclk        (hclk),
    .tck         (tck),
    .rst_n       (1'b1),
    .hresetn     (hresetn),
    .trst_n      (trst_n),
    .core_sync_n (core_sync_n),
    .core_rst_n  (core_rst_n),
    .hclk_rst_n  (hclk_rst_n),
    .tck_rst_n   (tck_rst_n)
  );

  // ACCESS BY DOMAIN
  int errors = 0;

  function automatic string domain_name(input int domain);
    case (domain)
      SYNC:    return "reset_sync";
      TAP:     return "tck_rst_n";
      default: return "hclk_rst_n";
    endcase
  endfunction

  function automatic logic domain_out(input int domain);
    case (domain)
      SYNC:    return sync_q;
      TAP:     return tck_rst_n;
      default: return hclk_rst_n;
    endcase
  endfunction

  task automatic domain_edge(input int domain);
    case (domain)
      SYNC:    @(posedge sync_clk);
      TAP:     @(posedge tck);
      default: @(posedge hclk);
    endcase
  endtask

  task automatic drive_reset(input int domain, input logic level);
    case (domain)
      SYNC:    sync_rst_n = level;
      TAP:     trst_n = level;
      default: hresetn = level;
    endcase
  endtask

  task automatic check(input bit ok, input string message);
    if (!ok) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // ONE PULSE
  // The pulse starts start_ns after a rising edge and lasts length_ns. The
  // output must fall with the pin, stay low at the first rising edge after the
  // release and rise at the second. Staying low at the first edge shows that
  // the first stage was cleared too, even when no edge fell inside the pulse.
  task automatic pulse(input int domain, input real start_ns, input real length_ns);
    string what;

    what = $sformatf("%s, pulse of %0.2f ns from %0.2f ns after an edge", domain_name(domain), length_ns, start_ns);
    domain_edge(domain);
    #(start_ns);
    drive_reset(domain, 1'b0);
    #0.05;
    check(domain_out(domain) === 1'b0, {what, ": output does not fall with the pin"});
    #(length_ns - 0.1);
    check(domain_out(domain) === 1'b0, {what, ": output rises while the pin is low"});
    #0.05;
    drive_reset(domain, 1'b1);
    #0.05;
    check(domain_out(domain) === 1'b0, {what, ": output rises with the pin"});
    domain_edge(domain);
    #0.05;
    check(domain_out(domain) === 1'b0, {what, ": output rises at the first edge after the release"});
    domain_edge(domain);
    #0.05;
    check(domain_out(domain) === 1'b1, {what, ": output is not high after the second edge"});
    repeat (2) domain_edge(domain);
    check(domain_out(domain) === 1'b1, {what, ": output falls again"});
  endtask

  // SEQUENCE
  initial begin
    // Both stages start unknown, so the first pulse shows that each one clears
    pulse(SYNC, 3.0, 8.0);
    pulse(TAP, 3.0, 8.0);
    pulse(FABRIC, 0.3, 8.41);

    // Pulses of the minimum length at every phase between two edges, and across one
    for (int start = 1; start <= 19; start += 2) begin
      pulse(SYNC, 1.0 * start, 8.0);
      pulse(TAP, 1.0 * start, 8.0);
    end

    // Pulses of one to seven ns, shorter than the TAP's minimum
    for (int length = 1; length <= 7; length++) begin
      pulse(SYNC, 11.0 - length, 1.0 * length);
      pulse(TAP, 11.0 - length, 1.0 * length);
    end

    // Long resets, and the fabric reset at several phases of hclk
    pulse(SYNC, 5.0, 47.0);
    pulse(TAP, 5.0, 47.0);
    for (int step = 0; step < 10; step++) begin
      pulse(FABRIC, 0.1 + 0.2 * step, 8.41);
    end

    if (errors == 0) $display("PASS tb_reset_sync");
    else $display("FAIL tb_reset_sync: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_reset_sync: watchdog");
    $finish;
  end

endmodule
