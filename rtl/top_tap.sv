// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST request and status registers.
module top_tap
  import attn_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,                     // synchronized to tck
  input  logic        rst_n,                      // raw core reset pin
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST HANDSHAKE
  output logic        mbist_req,
  input  logic        mbist_ack,
  input  logic [31:0] mbist_status
);

  localparam logic [3:0] IR_CAPTURE     = 4'b0101;
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT  = 4'b1001;

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic        long_dr;                           // IDCODE or MBIST_STAT: 32 bits
  logic        start_update;
  logic        core_reset_n;
  logic        request_clear_n;
  logic        ack_seen;
  logic        done_seen;
  logic        done_seen_last;
  logic [31:0] status_held;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction. The 1-bit registers use its
  // bit 0 alone, so BYPASS and MBIST_START put tdi straight on the TDO stage.
  assign long_dr = (ir == IR_IDCODE) || (ir == IR_MBIST_STAT);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= IDCODE;
        IR_MBIST_STAT:  dr_shift <= status_held;
        IR_MBIST_START: dr_shift <= {31'd0, mbist_req};
        default:        dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (long_dr) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // MBIST REQUEST
  // The core reset clears the request as well as trst_n, because a core reset
  // with tck stopped must leave no request that could start MBIST later and
  // erase the prefix store. rst_n can be shorter than a tck period, so it clears
  // the request through a reset synchronizer of its own, which asserts at
  // once and releases on tck. The acknowledge and done synchronizers have no
  // reset, so they keep the real core levels across a trst_n and no new
  // request rises over an old acknowledge.
  reset_sync u_core_reset_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .q     (core_reset_n)
  );

  cdc_sync u_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_ack),
    .q     (ack_seen)
  );

  assign start_update    = (state == UPDATE_DR) && (ir == IR_MBIST_START) && dr_shift[0];
  assign request_clear_n = trst_n & core_reset_n;

  always_ff @(negedge tck or negedge request_clear_n) begin
    if (!request_clear_n) begin
      mbist_req <= 1'b0;
    end else if (ack_seen) begin
      mbist_req <= 1'b0;
    end else if (start_update) begin
      mbist_req <= 1'b1;
    end
  end

  // MBIST STATUS
  // mbist_status is stable from the cycle done rises until the next run starts,
  // so it is taken once, on the rising edge of the synchronized done bit. A new
  // request clears the copy, so MBIST_STAT never shows the previous run as done.
  cdc_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_status[16]),
    .q     (done_seen)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen_last <= 1'b0;
      status_held    <= 32'd0;
    end else begin
      done_seen_last <= done_seen;
      if (start_update && !ack_seen) begin
        status_held <= 32'd0;
      end else if (done_seen && !done_seen_last) begin
        status_held <= mbist_status;
      end
    end
  end

endmodule
