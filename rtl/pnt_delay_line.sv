// One stagger step of kit delay cells in series
// Thirteen HB4xp67 cells give 556 ps at FF (528 ps after a 5% early derate) and 1146 ps at
// SS for the rising edge, so a step stays above 0.5 ns at every corner. The falling edge is
// slower, which widens the high phase of a delayed shift clock by about 0.3 ns a step at SS.

module pnt_delay_line #(
  parameter int CELLS = 13
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [CELLS:0] node;

  assign node[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    HB4xp67_ASAP7_75t_R u_delay (
      .A (node[i]),
      .Y (node[i+1])
    );
  end

  assign clk_out = node[CELLS];

endmodule
