// Static clock select from kit cells, clk_out = select ? clk1 : clk0
// The kit has no mux cell, so an AND-OR cell with an inverted select serves. The select
// only changes while both clocks are stopped, so the cell needs no glitch protection.

module pnt_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
