// One stagger step of kit delay cells in series
// Sixteen HB4xp67 cells give about 684 ps at FF (650 ps after a 5% early derate) and 1410 ps
// at SS for the rising edge. Thirteen (556 ps at FF) left group 3 only 0.500 ns after group 2
// on the placed top once the shared chain's derate was credited (runs/shift_edges.rst), with
// no room for the trees below the group muxes. A step stays well inside the 2.5 ns high phase
// of scan_clk at SS, which the lockup latches between neighbouring groups need. The falling
// edge is slower, which widens the high phase of a delayed shift clock by about 0.3 ns a step
// at SS.

module pnt_delay_line #(
  parameter int CELLS = 16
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
