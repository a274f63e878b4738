// Carry-save reduction of ROWS operands to a sum and a carry vector, modulo 2^WIDTH.
// Full adders are applied level by level to groups of three rows until two remain, so the
// depth is about log1.5(ROWS) full adders. The caller adds sum and carry, usually in the
// next pipeline stage.

module pnt_carry_save #(
  parameter int ROWS = 8,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int i = 0; i < 32; i++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] node [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign node[0][r] = rows[r*WIDTH +: WIDTH];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = node[level][3*g];
      assign b = node[level][3*g+1];
      assign c = node[level][3*g+2];
      assign node[level+1][2*g] = a ^ b ^ c;
      assign node[level+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < INPUTS % 3; r++) begin : g_pass
      assign node[level+1][2*GROUPS+r] = node[level][3*GROUPS+r];
    end
  end

  assign sum = node[LEVELS][0];
  assign carry = node[LEVELS][1];

endmodule
