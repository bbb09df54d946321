// The four accumulator register files of a bank, mapped by slot and chunk.
module bank_acc
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // READ PORT
  input  logic                   read_enable,
  input  logic [SLOT_W-1:0]      read_slot,
  input  logic [CHUNK_IDX_W-1:0] read_chunk,
  output logic [PART_W-1:0]      read_data,      // from the macros, two cycles after read_enable

  // WRITE PORT
  input  logic                   write_enable,
  input  logic [SLOT_W-1:0]      write_slot,
  input  logic [CHUNK_IDX_W-1:0] write_chunk,
  input  logic [PART_W-1:0]      write_data,

  // MBIST BUS
  input  logic                   mbist_en,
  input  logic                   mbist_we,
  input  logic                   mbist_re,
  input  logic [7:0]             mbist_addr,
  input  logic                   mbist_data,
  input  logic                   mbist_checker,
  output logic                   mbist_err
);

  // MAP
  // At LANES = 8 a slot spans all four macros. At LANES = 4 it spans one
  // pair, slots 0 to 3 in macros 0 and 1 and slots 4 to 7 in macros 2 and 3.
  localparam int SLOT_MACROS  = PART_W / 64;
  localparam int GROUPS       = ACC_MACROS / SLOT_MACROS;
  localparam int GROUP_SLOTS  = SLOTS / GROUPS;
  localparam int GROUP_SLOT_W = $clog2(GROUP_SLOTS);
  localparam int GROUP_W      = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // READ REQUEST REGISTER
  logic                    request_enable;
  logic [SLOT_W-1:0]       request_slot;
  logic [CHUNK_IDX_W-1:0]  request_chunk;
  logic [5:0]              request_address;
  logic [GROUP_W-1:0]      request_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
    end else begin
      request_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    request_slot  <= read_slot;
    request_chunk <= read_chunk;
  end

  assign request_address = {request_slot[GROUP_SLOT_W-1:0], request_chunk};
  assign request_group   = GROUP_W'(32'(request_slot) >> GROUP_SLOT_W);

  // WRITE ADDRESS
  logic [5:0]              write_address;
  logic [GROUP_W-1:0]      write_group;

  assign write_address = {write_slot[GROUP_SLOT_W-1:0], write_chunk};
  assign write_group   = GROUP_W'(32'(write_slot) >> GROUP_SLOT_W);

  // MACROS
  logic [ACC_MACROS-1:0][63:0] macro_rdata;
  logic [ACC_MACROS-1:0]       macro_err;

  for (genvar m = 0; m < ACC_MACROS; m++) begin : g_macro
    localparam int GROUP = m / SLOT_MACROS;
    localparam int WORD  = m % SLOT_MACROS;

    rf_64x64 u_rf (
      .clk           (clk),
      .rst_n         (rst_n),
      .wen           (write_enable && (write_group == GROUP_W'(GROUP))),
      .waddr         (write_address),
      .wdata         (write_data[64*WORD +: 64]),
      .ren           (request_enable && (request_group == GROUP_W'(GROUP))),
      .raddr         (request_address),
      .rdata         (macro_rdata[m]),
      .mbist_en      (mbist_en),
      .mbist_we      (mbist_we),
      .mbist_re      (mbist_re),
      .mbist_addr    (mbist_addr),
      .mbist_data    (mbist_data),
      .mbist_checker (mbist_checker),
      .mbist_err     (macro_err[m])
    );
  end

  // READ DATA SELECT
  if (GROUPS == 1) begin : g_whole
    assign read_data = macro_rdata;
  end else begin : g_pair
    logic [GROUP_W-1:0] access_group;

    always_ff @(posedge clk) begin
      access_group <= request_group;
    end

    always_comb begin
      read_data = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (access_group == GROUP_W'(g)) begin
          for (int w = 0; w < SLOT_MACROS; w++) begin
            read_data[64*w +: 64] = macro_rdata[g*SLOT_MACROS + w];
          end
        end
      end
    end
  end

  assign mbist_err = |macro_err;

endmodule
