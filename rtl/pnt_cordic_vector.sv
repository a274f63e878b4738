// CORDIC vectoring: binary angle of a stripped pilot residue
//
// The first stage moves the vector into the right half-plane and starts the angle at
// 180 degrees when it had to negate. Eight stages then run the sixteen iterations, two
// a cycle, on 20-bit coordinates, steering each iteration by the sign of y.

module pnt_cordic_vector #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [17:0]          in_re,
  input  logic [17:0]          in_im,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_angle,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 9;
  localparam int WIDTH = 20;

  function automatic logic [15:0] atan_step(int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      13:      return 16'd1;
      14:      return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic signed [WIDTH-1:0] flip(logic signed [WIDTH-1:0] value, logic negate);
    return value ^ {WIDTH{negate}};
  endfunction

  // valid pipeline
  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // Data registers hold by clock gating alone. The last stage's valid is left out of
  // the enable because nothing moves into a later stage.
  logic clock_enable;
  logic gclk;

  assign clock_enable = in_valid | (|valid[LATENCY-2:0]);

  pnt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // pre-rotation into the right half-plane
  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;
  logic                    negate;

  assign negate = in_re[17];
  assign x_start = negate ? -WIDTH'(signed'(in_re)) : WIDTH'(signed'(in_re));
  assign y_start = negate ? -WIDTH'(signed'(in_im)) : WIDTH'(signed'(in_im));

  logic signed [WIDTH-1:0] x_q [LATENCY-1];
  logic signed [WIDTH-1:0] y_q [LATENCY-1];
  logic [15:0]             angle_q [LATENCY-1];
  logic [TAG_WIDTH-1:0]    tag_q [LATENCY-1];

  always_ff @(posedge gclk) begin
    x_q[0] <= x_start;
    y_q[0] <= y_start;
    angle_q[0] <= {negate, 15'd0};
    tag_q[0] <= in_tag;
  end

  // iterations 2s-2 and 2s-1 in stage s
  for (genvar s = 1; s < LATENCY; s++) begin : g_stage
    localparam int FIRST = 2 * s - 2;
    localparam int SECOND = 2 * s - 1;

    logic                    first_turn;
    logic signed [WIDTH-1:0] x_mid;
    logic signed [WIDTH-1:0] y_mid;
    logic                    second_turn;
    logic signed [WIDTH-1:0] x_up;
    logic signed [WIDTH-1:0] y_up;
    logic signed [WIDTH-1:0] x_down;
    logic signed [WIDTH-1:0] y_down;
    logic signed [WIDTH-1:0] x_out;
    logic signed [WIDTH-1:0] y_out;
    logic [15:0]             angle_mid;
    logic [15:0]             angle_up;
    logic [15:0]             angle_down;
    logic [15:0]             angle_out;

    // a negative y turns the vector counterclockwise
    assign first_turn = y_q[s-1][WIDTH-1];
    assign x_mid = x_q[s-1] + flip(y_q[s-1] >>> FIRST, first_turn) + WIDTH'(first_turn);
    assign y_mid = y_q[s-1] + flip(x_q[s-1] >>> FIRST, !first_turn) + WIDTH'(!first_turn);

    // The sign of y_mid comes last, so we form both outcomes of the second iteration
    // and pick one.
    assign x_up = x_mid + (y_mid >>> SECOND);
    assign y_up = y_mid - (x_mid >>> SECOND);
    assign x_down = x_mid - (y_mid >>> SECOND);
    assign y_down = y_mid + (x_mid >>> SECOND);
    assign second_turn = y_mid[WIDTH-1];
    assign x_out = second_turn ? x_down : x_up;
    assign y_out = second_turn ? y_down : y_up;

    assign angle_mid = first_turn ? angle_q[s-1] - atan_step(FIRST) : angle_q[s-1] + atan_step(FIRST);
    assign angle_up = angle_mid + atan_step(SECOND);
    assign angle_down = angle_mid - atan_step(SECOND);
    assign angle_out = second_turn ? angle_down : angle_up;

    if (s < LATENCY - 1) begin : g_register
      always_ff @(posedge gclk) begin
        x_q[s] <= x_out;
        y_q[s] <= y_out;
        angle_q[s] <= angle_out;
        tag_q[s] <= tag_q[s-1];
      end
    end else begin : g_output
      always_ff @(posedge gclk) begin
        out_angle <= angle_out;
        out_tag <= tag_q[s-1];
      end
    end
  end

endmodule
