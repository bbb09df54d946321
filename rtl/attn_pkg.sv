// Sizes and constants shared by every unit of the attention unit.
package attn_pkg;

  // SIZING
  localparam int LANES      = 4;                  // dot-product lanes per bank, 8 or 4
  localparam int DIM        = 64;                 // head dimension
  localparam int CHUNKS     = DIM / LANES;        // cycles per token
  localparam int CHUNK_W    = LANES * 8;          // bits of one E4M3 chunk
  localparam int CHUNK_IDX_W = $clog2(CHUNKS);
  localparam int PREFIX_TOKENS = 256;
  localparam int SUFFIX_MAX = 128;
  localparam int V_LAG      = 4;                  // tokens by which V trails K
  localparam int BANKS      = 4;
  localparam int QUEUE_DEPTH = 32;                // queries per bank
  localparam int SLOTS      = 8;                  // accumulator slots per bank
  localparam int SLOT_W     = $clog2(SLOTS);

  // STREAM FIELDS
  localparam int TAG_W      = 8;                  // query_tid and res_tid
  localparam int LEN_W      = 8;                  // suffix length S, 0 to 128
  localparam int BEAT_W     = 256;
  localparam int FILL_DEST_W = 5;
  localparam int QUERY_USER_W = 9;                // {batch, S}
  localparam int RES_USER_W = 16;                 // {status, t0}

  // ACCUMULATOR AND PARTIAL PORT
  localparam int ACC_MACROS = 4;
  localparam int PART_W     = LANES * 32;         // FP32 values per read-out word

  // NUMERIC CONSTANTS
  localparam logic [31:0] FP32_LOG2E_DIV8 = 32'h3e38aa3b;  // log2(e)/8, nearest FP32
  localparam logic [31:0] FP32_QNAN  = 32'h7fc00000;
  localparam logic [15:0] BF16_QNAN  = 16'h7fc0;
  localparam logic [31:0] FP32_ONE   = 32'h3f800000;

  // PIPELINE LATENCIES
  localparam int FP32_ADD_LAT = 2;               // fp32_add, cycles

  // IDENTIFICATION
  localparam logic [31:0] IDCODE    = 32'h1a770001;
  localparam logic [31:0] PART_ID   = {16'ha770, 8'h01, 8'(LANES)};

endpackage
