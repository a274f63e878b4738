// Four-state check that no control output of pnt_top is unknown after a minimum-length reset

`timescale 1ns/1ps

module pnt_top_xprop_tb;

  localparam real PERIOD = 0.8888;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic         clk;
  logic         rst_n;
  logic [7:0]   det_ready;
  logic [7:0]   dec_valid;
  logic [127:0] dec_re;
  logic [127:0] dec_im;
  logic [87:0]  dec_tone;
  logic [7:0]   dec_sym_last;
  logic [7:0]   dec_slot_last;
  logic [67:0]  scan_out;

  int errors;

  // Every input but the clock and reset is 0, except the detector's data fields, which are unknown.
  pnt_top dut (
    .clk           (clk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (68'd0),
    .scan_out      (scan_out),
    .det_valid     (8'd0),
    .det_ready     (det_ready),
    .det_re        ({128{1'bx}}),
    .det_im        ({128{1'bx}}),
    .det_tone      ({88{1'bx}}),
    .det_sym_last  ({8{1'bx}}),
    .det_slot_last ({8{1'bx}}),
    .dec_valid     (dec_valid),
    .dec_ready     (8'd0),
    .dec_re        (dec_re),
    .dec_im        (dec_im),
    .dec_tone      (dec_tone),
    .dec_sym_last  (dec_sym_last),
    .dec_slot_last (dec_slot_last)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // Partition handshakes, seen inside the top
  wire [7:0] layer_in_ready = {dut.u_layer7.in_ready, dut.u_layer6.in_ready, dut.u_layer5.in_ready,
    dut.u_layer4.in_ready, dut.u_layer3.in_ready, dut.u_layer2.in_ready, dut.u_layer1.in_ready,
    dut.u_layer0.in_ready};
  wire [7:0] layer_out_valid = {dut.u_layer7.out_valid, dut.u_layer6.out_valid, dut.u_layer5.out_valid,
    dut.u_layer4.out_valid, dut.u_layer3.out_valid, dut.u_layer2.out_valid, dut.u_layer1.out_valid,
    dut.u_layer0.out_valid};
  wire [7:0] layer_sum_valid = {dut.u_layer7.sum_valid, dut.u_layer6.sum_valid, dut.u_layer5.sum_valid,
    dut.u_layer4.sum_valid, dut.u_layer3.sum_valid, dut.u_layer2.sum_valid, dut.u_layer1.sum_valid,
    dut.u_layer0.sum_valid};

  task automatic check(input string name, input logic [7:0] value, input int cycle);
    if ((^value) === 1'bx) begin
      errors++;
      if (errors <= 20) begin
        $display("XPROP ERROR cycle %0d after reset: %s = %b", cycle, name, value);
      end
    end
  endtask

  initial begin
    errors = 0;

    // Reset at its minimum length: asserted before the first edge, released after the eighth.
    // The bad_reset run leaves rst_n unknown instead, and must fail.
    rst_n = $test$plusargs("bad_reset") ? 1'bx : 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    #(PERIOD / 4);
    if (!$test$plusargs("bad_reset")) begin
      rst_n = 1'b1;
    end

    // Outputs are checked mid-cycle, when they have settled.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check("det_ready", det_ready, cycle);
      check("dec_valid", dec_valid, cycle);
      check("u_layer*.in_ready", layer_in_ready, cycle);
      check("u_layer*.out_valid", layer_out_valid, cycle);
      check("u_layer*.sum_valid", layer_sum_valid, cycle);
    end

    if (errors == 0) begin
      $display("XPROP PASS: det_ready, dec_valid and the partition handshakes known for %0d cycles after an %0d-cycle reset",
        CHECK_CYCLES, RESET_CYCLES);
    end else begin
      $display("XPROP FAIL (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule
