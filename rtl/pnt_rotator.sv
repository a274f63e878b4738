// CORDIC rotation from a binary angle to a unit phasor
//
// We fold the angle into the right half-plane and start from the vector (+/-K, 0),
// so iteration 0 only picks signs and shares the first stage with the fold. The other
// ROT_WIDTH-1 iterations run two a cycle on a datapath two bits wider than the output,
// and the last stage saturates to ROT_WIDTH bits. The whole pipeline holds while
// enable is low.

module pnt_rotator #(
  parameter int ROT_WIDTH = 14,
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        enable,
  input  logic                        in_valid,
  input  logic [15:0]                 in_angle,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  output logic                        out_valid,
  output logic signed [ROT_WIDTH-1:0] out_cos,
  output logic signed [ROT_WIDTH-1:0] out_sin,
  output logic [TAG_WIDTH-1:0]        out_tag
);

  localparam int LATENCY = 1 + (ROT_WIDTH + 1) / 2;
  localparam int WIDTH = ROT_WIDTH + 2;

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

  // K = round(0.6072529350088813 * 2^(ROT_WIDTH-2))
  function automatic logic signed [WIDTH-1:0] start_gain(int width);
    case (width)
      14:      return WIDTH'(2487);
      15:      return WIDTH'(4975);
      16:      return WIDTH'(9949);
      17:      return WIDTH'(19898);
      18:      return WIDTH'(39797);
      default: return WIDTH'(0);
    endcase
  endfunction

  localparam logic signed [WIDTH-1:0] GAIN = start_gain(ROT_WIDTH);

  function automatic logic signed [ROT_WIDTH-1:0] saturate(logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-1:0] high;
    logic signed [WIDTH-1:0] low;
    high = WIDTH'((1 << (ROT_WIDTH - 1)) - 1);
    low = -high - 1;
    if (value > high) begin
      return high[ROT_WIDTH-1:0];
    end
    if (value < low) begin
      return low[ROT_WIDTH-1:0];
    end
    return value[ROT_WIDTH-1:0];
  endfunction

  function automatic logic signed [WIDTH-1:0] flip(logic signed [WIDTH-1:0] value, logic negate);
    return value ^ {WIDTH{negate}};
  endfunction

  // valid pipeline
  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (enable) begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // Data registers hold by clock gating alone. The last stage's valid is left out of
  // the enable because nothing moves into a later stage.
  logic clock_enable;
  logic gclk;

  assign clock_enable = enable & (in_valid | (|valid[LATENCY-2:0]));

  pnt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // fold, iteration 0, and the angle one iteration ahead
  logic        fold;
  logic [15:0] angle_folded;
  logic        turn_zero;
  logic [15:0] angle_one;
  logic        turn_one;
  logic [15:0] angle_two;

  assign fold = in_angle[15] ^ in_angle[14];
  assign angle_folded = {in_angle[15] ^ fold, in_angle[14:0]};
  assign turn_zero = angle_folded[15];
  assign angle_one = turn_zero ? angle_folded + atan_step(0) : angle_folded - atan_step(0);
  assign turn_one = angle_one[15];
  assign angle_two = turn_one ? angle_one + atan_step(1) : angle_one - atan_step(1);

  // Each stage registers the direction of the next stage's first iteration and the
  // angle before its second, so both directions of a stage come straight from flops.
  logic                    x_negative_q;
  logic                    y_negative_q;
  logic                    turn_q [LATENCY-1];
  logic [15:0]             angle_q [LATENCY-1];
  logic signed [WIDTH-1:0] x_q [1:LATENCY-2];
  logic signed [WIDTH-1:0] y_q [1:LATENCY-2];
  logic [TAG_WIDTH-1:0]    tag_q [LATENCY-1];

  always_ff @(posedge gclk) begin
    x_negative_q <= fold;
    y_negative_q <= fold ^ turn_zero;
    turn_q[0] <= turn_one;
    angle_q[0] <= angle_two;
    tag_q[0] <= in_tag;
  end

  // iterations 2s-1 and 2s in stage s
  for (genvar s = 1; s < LATENCY; s++) begin : g_stage
    localparam int FIRST = 2 * s - 1;
    localparam int SECOND = 2 * s;

    logic signed [WIDTH-1:0] x_in;
    logic signed [WIDTH-1:0] y_in;
    logic                    first_turn;
    logic                    second_turn;
    logic signed [WIDTH-1:0] x_out;
    logic signed [WIDTH-1:0] y_out;

    if (s == 1) begin : g_start
      assign x_in = x_negative_q ? -GAIN : GAIN;
      assign y_in = y_negative_q ? -GAIN : GAIN;
    end else begin : g_chain
      assign x_in = x_q[s-1];
      assign y_in = y_q[s-1];
    end

    assign first_turn = turn_q[s-1];
    assign second_turn = angle_q[s-1][15];

    if (SECOND < ROT_WIDTH) begin : g_pair
      logic signed [WIDTH-1:0] x_mid;
      logic signed [WIDTH-1:0] y_mid;
      logic [15:0]             angle_three;

      assign x_mid = x_in + flip(y_in >>> FIRST, !first_turn) + WIDTH'(!first_turn);
      assign y_mid = y_in + flip(x_in >>> FIRST, first_turn) + WIDTH'(first_turn);
      assign x_out = x_mid + flip(y_mid >>> SECOND, !second_turn) + WIDTH'(!second_turn);
      assign y_out = y_mid + flip(x_mid >>> SECOND, second_turn) + WIDTH'(second_turn);

      // angle for the next stage
      assign angle_three = second_turn ? angle_q[s-1] + atan_step(SECOND) : angle_q[s-1] - atan_step(SECOND);

      if (s < LATENCY - 1) begin : g_angle
        always_ff @(posedge gclk) begin
          turn_q[s] <= angle_three[15];
          angle_q[s] <= angle_three[15] ? angle_three + atan_step(SECOND + 1)
                                        : angle_three - atan_step(SECOND + 1);
        end
      end
    end else if (FIRST < ROT_WIDTH) begin : g_single
      assign x_out = x_in + flip(y_in >>> FIRST, !first_turn) + WIDTH'(!first_turn);
      assign y_out = y_in + flip(x_in >>> FIRST, first_turn) + WIDTH'(first_turn);
    end else begin : g_none
      assign x_out = x_in;
      assign y_out = y_in;
    end

    if (s < LATENCY - 1) begin : g_register
      always_ff @(posedge gclk) begin
        x_q[s] <= x_out;
        y_q[s] <= y_out;
        tag_q[s] <= tag_q[s-1];
      end
    end else begin : g_output
      always_ff @(posedge gclk) begin
        out_cos <= saturate(x_out);
        out_sin <= saturate(y_out);
        out_tag <= tag_q[s-1];
      end
    end
  end

endmodule
