// Reduces equal-width terms to a sum and carry pair with rows of 3:2 compressors.
module score_carry_save #(
  parameter int TERMS = 3,
  parameter int WIDTH = 8
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // TREE SHAPE
  function automatic int count_after(int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST   = count_after(LEVELS);

  // COMPRESSOR ROWS
  // Each group of three becomes a sum and a carry, and the terms left over
  // move down unchanged. Carries out of the top bit are dropped because the
  // result is only needed modulo 2^WIDTH.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = count_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < TERMS; index++) begin : g_term
        assign row[index] = terms[index];
      end
    end else begin : g_reduce
      localparam int IN     = count_after(level - 1);
      localparam int GROUPS = IN / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];

        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar index = 3 * GROUPS; index < IN; index++) begin : g_pass
        assign row[index-GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  // OUTPUT PAIR
  assign sum = g_level[LEVELS].row[0];

  if (LAST > 1) begin : g_carry
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
