// Reduction of partial-product rows to a sum row and a carry row.
module dls_carry_save #(
  parameter int ROWS  = 12,
  parameter int WIDTH = 28
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level turns every group of three rows into two with full adders and
  // passes the rest on. The rows add modulo 2^WIDTH, which is exact whenever
  // the true sum fits in WIDTH bits.

  // LEVEL PLAN
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int level = 0; level < ROWS; level++) begin
      if (rows_after(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // LEVELS
  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS + 1];

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first  = level_rows[level][3 * group];
      assign second = level_rows[level][3 * group + 1];
      assign third  = level_rows[level][3 * group + 2];

      assign level_rows[level + 1][2 * group]     = first ^ second ^ third;
      assign level_rows[level + 1][2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level + 1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
      assign level_rows[level + 1][row] = '0;
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
