// Pilot times the conjugate of its QPSK symbol, in 18+18 bits
//
// Each part is the sum of two 16-bit values or their negations, so it spans -65,536 to
// +65,536: a pilot of (-32768, -32768) gives +65,536 in one part.

module pnt_qpsk_strip #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic signed [15:0]   in_re,
  input  logic signed [15:0]   in_im,
  input  logic [1:0]           in_bits,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [17:0]   out_re,
  output logic signed [17:0]   out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // data registers load only with a pilot
  logic gclk;

  pnt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // q_re = c0 ? -1 : 1, q_im = c1 ? -1 : 1
  logic signed [17:0] re_wide;
  logic signed [17:0] im_wide;
  logic signed [17:0] re_by_real;
  logic signed [17:0] im_by_real;
  logic signed [17:0] re_by_imag;
  logic signed [17:0] im_by_imag;

  assign re_wide = 18'(in_re);
  assign im_wide = 18'(in_im);
  assign re_by_real = in_bits[0] ? -re_wide : re_wide;
  assign im_by_real = in_bits[0] ? -im_wide : im_wide;
  assign re_by_imag = in_bits[1] ? -re_wide : re_wide;
  assign im_by_imag = in_bits[1] ? -im_wide : im_wide;

  always_ff @(posedge gclk) begin
    out_re <= re_by_real + im_by_imag;
    out_im <= im_by_real - re_by_imag;
    out_tag <= in_tag;
  end

endmodule
