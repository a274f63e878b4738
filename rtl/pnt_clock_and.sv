// Kit AND cell on the clock path, instantiated so that synthesis keeps it by name

module pnt_clock_and (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_and (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
