// Carry-save adder tree

module hrc_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS*WIDTH-1:0] stage [LEVELS+1];

  assign stage[0] = rows;

  // Reduce three rows to two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(level + 1);

    logic [WIDTH-1:0] a [GROUPS];
    logic [WIDTH-1:0] b [GROUPS];
    logic [WIDTH-1:0] c [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      assign a[group] = stage[level][(3*group)*WIDTH +: WIDTH];
      assign b[group] = stage[level][(3*group+1)*WIDTH +: WIDTH];
      assign c[group] = stage[level][(3*group+2)*WIDTH +: WIDTH];
      assign stage[level+1][(2*group)*WIDTH +: WIDTH] = a[group] ^ b[group] ^ c[group];
      assign stage[level+1][(2*group+1)*WIDTH +: WIDTH] = ((a[group] & b[group]) | (a[group] & c[group]) | (b[group] & c[group])) << 1;
    end

    if (INPUTS > 3 * GROUPS) begin : pass
      assign stage[level+1][2*GROUPS*WIDTH +: (INPUTS-3*GROUPS)*WIDTH] = stage[level][3*GROUPS*WIDTH +: (INPUTS-3*GROUPS)*WIDTH];
    end

    if (ROWS > OUTPUTS) begin : unused
      assign stage[level+1][ROWS*WIDTH-1 : OUTPUTS*WIDTH] = '0;
    end
  end

  assign sum = stage[LEVELS][WIDTH-1:0];

  if (ROWS > 1) begin : two_rows
    assign carry = stage[LEVELS][2*WIDTH-1:WIDTH];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
