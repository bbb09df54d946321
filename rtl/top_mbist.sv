// MBIST sequencer on the core clock for the top and bank March C- controllers.
module top_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // TAP HANDSHAKE
  input  logic        mbist_req,
  output logic        mbist_ack,
  output logic [31:0] mbist_status,

  // DATAPATH
  input  logic        unit_idle,
  output logic        mbist_active,
  output logic        mbist_clear,

  // BANK CONTROLLERS
  output logic [3:0]  bank_mbist_start,
  input  logic [3:0]  bank_mbist_done,
  input  logic [3:0]  bank_mbist_fail,

  // MBIST BUS
  output logic        mbist_en,
  output logic        mbist_we,
  output logic        mbist_re,
  output logic [7:0]  mbist_addr,
  output logic        mbist_data,
  output logic        mbist_checker,
  input  logic [3:0]  mbist_err
);

  localparam int         SETTLE_CYCLES = 8;
  localparam logic [2:0] SETTLE_LAST   = 3'(SETTLE_CYCLES - 1);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic        req_seen;
  logic [2:0]  settle_count;
  logic        march_start;
  logic        top_done;
  logic        top_fail;
  logic        all_done;
  logic        any_done;
  logic [4:0]  fail;
  logic [15:0] cycles;

  // REQUEST SYNCHRONIZER
  cdc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_req),
    .q     (req_seen)
  );

  // TOP CONTROLLER
  mbist_march #(
    .ADDR_W (8)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (march_start),
    .done          (top_done),
    .fail          (top_fail),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_checker (mbist_checker),
    .err           (|mbist_err)
  );

  // SEQUENCE
  // mbist_active is raised SETTLE_CYCLES before the controllers start, and the
  // unit must stay idle through them. A beat accepted just before every TREADY
  // fell makes the unit busy again within that time, and the start is then
  // abandoned until the unit is idle once more.
  assign all_done = top_done && (&bank_mbist_done);
  assign any_done = top_done || (|bank_mbist_done);
  assign fail     = {bank_mbist_fail, top_fail};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      settle_count     <= 3'd0;
      mbist_active     <= 1'b0;
      mbist_clear      <= 1'b0;
      mbist_ack        <= 1'b0;
      march_start      <= 1'b0;
      bank_mbist_start <= 4'd0;
      cycles           <= 16'd0;
      mbist_status     <= 32'd0;
    end else begin
      mbist_clear <= 1'b0;
      case (state)
        IDLE: begin
          settle_count <= 3'd0;
          if (req_seen && unit_idle && !any_done) begin
            mbist_active <= 1'b1;
            state        <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (!req_seen || !unit_idle) begin
            mbist_active <= 1'b0;
            state        <= IDLE;
          end else if (settle_count == SETTLE_LAST) begin
            march_start      <= 1'b1;
            bank_mbist_start <= 4'hf;
            cycles           <= 16'd0;
            mbist_status     <= 32'd0;
            state            <= RUN;
          end
        end

        // A request that falls during the run (trst_n) is ignored here. The run
        // finishes and reports, and no acknowledge is raised for it.
        RUN: begin
          if (cycles != 16'hffff) begin
            cycles <= cycles + 16'd1;
          end
          if (all_done) begin
            mbist_status <= {9'd0, fail, ~|fail, 1'b1, cycles};
            mbist_clear  <= 1'b1;
            mbist_active <= 1'b0;
            mbist_ack    <= req_seen;
            state        <= FINISH;
          end
        end

        FINISH: begin
          if (!req_seen) begin
            mbist_ack        <= 1'b0;
            march_start      <= 1'b0;
            bank_mbist_start <= 4'd0;
            state            <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SEQUENCE CHECKS
  ack_only_with_request : assert property (@(posedge clk) disable iff (!rst_n)
    !(mbist_ack && !$past(mbist_ack)) || $past(req_seen));

  quiet_while_active : assert property (@(posedge clk) disable iff (!rst_n)
    !march_start || mbist_active || state == FINISH);

endmodule
