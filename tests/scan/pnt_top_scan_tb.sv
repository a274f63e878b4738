// Scan shift test of the pnt_top netlist through all 68 chains, partition chains included,
// with the shift stagger's delay lines at the delay of their cell model

`timescale 1ps/1ps

module pnt_top_scan_tb;

  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [67:0] scan_in;
  wire  [67:0] scan_out;

  scan_shifter #(
    .CHAINS (68),
    .FIRST  (0)
  ) u_tester (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The core clock is stopped and reset asserted, and the detector and decoder are idle.
  pnt_top dut (
    .clk           (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .det_valid     (8'd0),
    .det_ready     (),
    .det_re        (128'd0),
    .det_im        (128'd0),
    .det_tone      (88'd0),
    .det_sym_last  (8'd0),
    .det_slot_last (8'd0),
    .dec_valid     (),
    .dec_ready     (8'd0),
    .dec_re        (),
    .dec_im        (),
    .dec_tone      (),
    .dec_sym_last  (),
    .dec_slot_last ()
  );

  // watchdog
  initial begin
    #(64'd100_000_000_000);
    $display("SCAN SHIFT FAIL (watchdog)");
    $finish;
  end

endmodule
