// Complex multiply of a tone by a unit phasor, rounded and saturated to 16+16 bits
//
// We split the phasor into a signed high half and an unsigned low half, so the first
// stage holds eight short products. The second stage adds them for each output part
// and rounds at bit ROT_WIDTH-2, and the third saturates to 16 bits.
// The whole pipeline holds while enable is low.

module pnt_cmul #(
  parameter int ROT_WIDTH = 14,
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        enable,
  input  logic                        in_valid,
  input  logic signed [15:0]          in_re,
  input  logic signed [15:0]          in_im,
  input  logic signed [ROT_WIDTH-1:0] in_cos,
  input  logic signed [ROT_WIDTH-1:0] in_sin,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  output logic                        out_valid,
  output logic signed [15:0]          out_re,
  output logic signed [15:0]          out_im,
  output logic [TAG_WIDTH-1:0]        out_tag
);

  localparam int LATENCY = 3;
  localparam int LOW = ROT_WIDTH / 2;
  localparam int HIGH = ROT_WIDTH - LOW;
  localparam int LOW_PRODUCT = 17 + LOW;
  localparam int HIGH_PRODUCT = 16 + HIGH;
  localparam int FULL = ROT_WIDTH + 18;
  localparam int ROUNDED = FULL - (ROT_WIDTH - 2);
  localparam logic signed [FULL-1:0] ROUND = FULL'(1 << (ROT_WIDTH - 3));

  function automatic logic signed [15:0] saturate(logic signed [ROUNDED-1:0] value);
    if (value > ROUNDED'(32767)) begin
      return 16'sh7fff;
    end
    if (value < -ROUNDED'(32768)) begin
      return 16'sh8000;
    end
    return value[15:0];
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

  // phasor halves
  logic signed [LOW:0]    cos_low;
  logic signed [LOW:0]    sin_low;
  logic signed [HIGH-1:0] cos_high;
  logic signed [HIGH-1:0] sin_high;

  assign cos_low = {1'b0, in_cos[LOW-1:0]};
  assign sin_low = {1'b0, in_sin[LOW-1:0]};
  assign cos_high = in_cos[ROT_WIDTH-1:LOW];
  assign sin_high = in_sin[ROT_WIDTH-1:LOW];

  // stage 1: the eight half products
  logic signed [LOW_PRODUCT-1:0]  re_cos_low;
  logic signed [LOW_PRODUCT-1:0]  im_sin_low;
  logic signed [LOW_PRODUCT-1:0]  re_sin_low;
  logic signed [LOW_PRODUCT-1:0]  im_cos_low;
  logic signed [HIGH_PRODUCT-1:0] re_cos_high;
  logic signed [HIGH_PRODUCT-1:0] im_sin_high;
  logic signed [HIGH_PRODUCT-1:0] re_sin_high;
  logic signed [HIGH_PRODUCT-1:0] im_cos_high;
  logic [TAG_WIDTH-1:0]           tag_products;

  always_ff @(posedge gclk) begin
    re_cos_low <= in_re * cos_low;
    im_sin_low <= in_im * sin_low;
    re_sin_low <= in_re * sin_low;
    im_cos_low <= in_im * cos_low;
    re_cos_high <= in_re * cos_high;
    im_sin_high <= in_im * sin_high;
    re_sin_high <= in_re * sin_high;
    im_cos_high <= in_im * cos_high;
    tag_products <= in_tag;
  end

  // stage 2: join the halves and round half up
  logic signed [FULL-1:0]    re_full;
  logic signed [FULL-1:0]    im_full;
  logic signed [ROUNDED-1:0] re_rounded;
  logic signed [ROUNDED-1:0] im_rounded;
  logic [TAG_WIDTH-1:0]      tag_rounded;

  assign re_full = ((FULL'(re_cos_high) - FULL'(im_sin_high)) <<< LOW) + FULL'(re_cos_low) - FULL'(im_sin_low)
                 + ROUND;
  assign im_full = ((FULL'(re_sin_high) + FULL'(im_cos_high)) <<< LOW) + FULL'(re_sin_low) + FULL'(im_cos_low)
                 + ROUND;

  always_ff @(posedge gclk) begin
    re_rounded <= re_full[FULL-1:ROT_WIDTH-2];
    im_rounded <= im_full[FULL-1:ROT_WIDTH-2];
    tag_rounded <= tag_products;
  end

  // stage 3: saturate
  always_ff @(posedge gclk) begin
    out_re <= saturate(re_rounded);
    out_im <= saturate(im_rounded);
    out_tag <= tag_rounded;
  end

endmodule
