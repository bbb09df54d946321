// AHB-Lite slave on hclk that forwards each register access to the core clock.
module top_ahb (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // FROM THE CORE
  input  logic        core_reset_n,
  input  logic        irq_core,

  // REGISTER HANDSHAKE
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    WAIT_ACK,
    ERROR
  } state_t;

  state_t state;
  logic   core_up;
  logic   ack_seen;
  logic   irq_seen;
  logic   address_phase;
  logic   word_access;

  // SYNCHRONIZERS
  // The core state and the acknowledge are synchronized without the fabric
  // reset, so that after an hresetn alone the slave still sees the real level
  // and never raises a request over an acknowledge that has not fallen yet.
  cdc_sync u_core_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_up)
  );

  cdc_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  cdc_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (irq_core),
    .q     (irq_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

  // TRANSFER
  // hrst_n falls with hresetn, so nothing loads and no request rises at an hclk edge in the reset. reg_write,
  // reg_addr and reg_wdata have no reset and hold through it, because the core may still be taking them.
  assign address_phase = hsel && htrans[1] && hready;
  assign word_access   = (hsize == 3'd2);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
      reg_req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            if (!word_access || !core_up) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              reg_write <= hwrite;
              reg_addr  <= haddr;
              state     <= DATA;
            end
          end
        end

        // Write data is valid from the first data-phase cycle and the master holds it through the wait states. It
        // is taken one edge before the request rises. If hresetn falls close to that edge, the request then cannot
        // rise with data of mixed bits, and a request that does rise carries data taken before the reset.
        DATA: begin
          reg_wdata <= hwdata;
          state     <= REQUEST;
        end

        REQUEST: begin
          if (!core_up) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (!ack_seen) begin
            reg_req <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        // The transfer completes as soon as the acknowledge is seen. The next
        // request waits in REQUEST until the acknowledge has fallen.
        WAIT_ACK: begin
          if (ack_seen) begin
            reg_req   <= 1'b0;
            hrdata    <= reg_rdata;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end else if (!core_up) begin
            reg_req <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR;
          end
        end

        ERROR: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HANDSHAKE CHECKS
  request_after_ack_low : assert property (@(posedge hclk) disable iff (!hrst_n)
    !(reg_req && !$past(reg_req)) || !$past(ack_seen));

  error_first_cycle : assert property (@(posedge hclk) disable iff (!hrst_n)
    !(hresp && !hreadyout) || state == ERROR);

endmodule
