// Gold sequence for the pilot QPSK bits, two LFSR steps a pilot

module pnt_pilot_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [30:0] seed,
  input  logic [3:0]  symbol_index,
  input  logic        advance,
  output logic [1:0]  bits
);

  function automatic logic [30:0] step_x1(logic [30:0] state);
    return {state[3] ^ state[0], state[30:1]};
  endfunction

  function automatic logic [30:0] step_x2(logic [30:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
  endfunction

  // state registers tick only on a load, an advance or reset
  logic clock_enable;
  logic gclk;

  assign clock_enable = load | advance | !rst_n;

  pnt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_now;
  logic [30:0] x2_now;

  assign x1_now = load ? 31'd1 : x1;
  assign x2_now = load ? seed ^ {27'd0, symbol_index} : x2;
  assign bits = {x1_now[1] ^ x2_now[1], x1_now[0] ^ x2_now[0]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      x1 <= 31'd1;
      x2 <= '0;
    end else if (advance) begin
      x1 <= step_x1(step_x1(x1_now));
      x2 <= step_x2(step_x2(x2_now));
    end else begin
      x1 <= x1_now;
      x2 <= x2_now;
    end
  end

endmodule
