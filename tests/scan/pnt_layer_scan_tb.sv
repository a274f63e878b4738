// Scan shift test of the pnt_layer netlist through its eight chains

`timescale 1ps/1ps

module pnt_layer_scan_tb;

  logic       clk;
  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shifter #(
    .CHAINS (8),
    .FIRST  (0)
  ) u_tester (
    .scan_clk  (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs are held at 0 and reset is asserted, which shift must not depend on.
  pnt_layer dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (1'b0),
    .in_ready        (),
    .in_re           (16'd0),
    .in_im           (16'd0),
    .in_tone         (11'd0),
    .in_sym_last     (1'b0),
    .in_slot_last    (1'b0),
    .in_skip         (1'b0),
    .cfg_bank        (1'b0),
    .cfg_k0          (22'd0),
    .cfg_spacing     (22'd0),
    .cfg_count       (18'd0),
    .cfg_time_mask   (28'd0),
    .cfg_seed        (62'd0),
    .cfg_center      (24'd0),
    .cfg_recip_count (50'd0),
    .cfg_slope_gain  (52'd0),
    .cfg_slope_shift (10'd0),
    .out_valid       (),
    .out_ready       (1'b0),
    .out_re          (),
    .out_im          (),
    .out_tone        (),
    .out_sym_last    (),
    .out_slot_last   (),
    .sum_valid       (),
    .sum_bank        (),
    .sum_count       (),
    .sum_phase       (),
    .bc_valid        (1'b0),
    .bc_phase        (16'd0)
  );

  // watchdog
  initial begin
    #(64'd200_000_000);
    $display("SCAN SHIFT FAIL (watchdog)");
    $finish;
  end

endmodule
