// Unit testbench for pnt_regress: cycle-by-cycle stimulus and expected outputs from the model

module regress_tb;

  localparam int MAX_CYCLES = 1 << 19;

  logic        clk;
  logic        rst_n;
  logic        tone_valid;
  logic        angle_valid;
  logic [15:0] angle;
  logic        angle_first;
  logic        angle_rejoin;
  logic        d_valid;
  logic [16:0] d;
  logic        acc_valid;
  logic [16:0] acc_d;
  logic [20:0] acc_residue;
  logic [7:0]  acc_index;
  logic        acc_last_pilot;
  logic        sym_end;
  logic [3:0]  sym_m;
  logic [8:0]  count_n;
  logic [24:0] recip_count;
  logic [25:0] slope_gain;
  logic [4:0]  slope_shift;
  logic        sum_valid;
  logic [8:0]  sum_count;
  logic [15:0] sum_phase;
  logic        slope_valid;
  logic [23:0] slope;

  pnt_regress dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .tone_valid     (tone_valid),
    .angle_valid    (angle_valid),
    .angle          (angle),
    .angle_first    (angle_first),
    .angle_rejoin   (angle_rejoin),
    .d_valid        (d_valid),
    .d              (d),
    .acc_valid      (acc_valid),
    .acc_d          (acc_d),
    .acc_residue    (acc_residue),
    .acc_index      (acc_index),
    .acc_last_pilot (acc_last_pilot),
    .sym_end        (sym_end),
    .sym_m          (sym_m),
    .count_n        (count_n),
    .recip_count    (recip_count),
    .slope_gain     (slope_gain),
    .slope_shift    (slope_shift),
    .sum_valid      (sum_valid),
    .sum_count      (sum_count),
    .sum_phase      (sum_phase),
    .slope_valid    (slope_valid),
    .slope          (slope)
  );

  // stimulus fields from bit 0: reset, angle_valid, angle, acc_valid, acc_d, acc_residue,
  // acc_index, acc_last_pilot, sym_end, sym_m, count_n, recip_count, slope_gain, slope_shift,
  // angle_first, angle_rejoin, tone_valid
  // expected fields from bit 0: d_valid, d, sum_valid, sum_count, sum_phase, slope_valid, slope
  logic [31:0]  count_file [1];
  logic [138:0] stimulus [MAX_CYCLES];
  logic [71:0]  expected [MAX_CYCLES];
  int           count;
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    $readmemh({folder, "/count.hex"}, count_file);
    count = int'(count_file[0]);
    $readmemh({folder, "/input.hex"}, stimulus, 0, count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, count - 1);
  end

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // Inputs change at the falling edge. In a zero-delay simulation a change at the
  // rising edge can reach a flop on a gated clock before that flop's edge does.
  task automatic apply(input logic [138:0] word);
    rst_n <= !word[0];
    angle_valid <= word[1];
    angle <= word[17:2];
    acc_valid <= word[18];
    acc_d <= word[35:19];
    acc_residue <= word[56:36];
    acc_index <= word[64:57];
    acc_last_pilot <= word[65];
    sym_end <= word[66];
    sym_m <= word[70:67];
    count_n <= word[79:71];
    recip_count <= word[104:80];
    slope_gain <= word[130:105];
    slope_shift <= word[135:131];
    angle_first <= word[136];
    angle_rejoin <= word[137];
    tone_valid <= word[138];
  endtask

  int cycle;
  int errors;
  int checked_d;
  int checked_sum;
  int checked_slope;
  logic started;

  initial begin
    started = 1'b0;
    cycle = 0;
    errors = 0;
    checked_d = 0;
    checked_sum = 0;
    checked_slope = 0;
    apply(139'd1);
    repeat (4) @(posedge clk);
    @(negedge clk);
    apply(stimulus[0]);
    started = 1'b1;
  end

  task automatic mismatch(input string what, input int got, input int want);
    if (errors < 20) begin
      $display("ERROR cycle %0d %s: got %0d (%h), expected %0d (%h)", cycle, what, got, got, want, want);
    end
    errors++;
  endtask

  // compare the cycle that is ending, then apply the next one at the falling edge
  always @(posedge clk) begin
    if (started) begin
      if (d_valid !== expected[cycle][0]) begin
        mismatch("d_valid", int'(d_valid), int'(expected[cycle][0]));
      end else if (d_valid) begin
        checked_d++;
        if (d !== expected[cycle][17:1]) begin
          mismatch("d", int'(signed'(d)), int'(signed'(expected[cycle][17:1])));
        end
      end
      if (sum_valid !== expected[cycle][18]) begin
        mismatch("sum_valid", int'(sum_valid), int'(expected[cycle][18]));
      end else if (sum_valid) begin
        checked_sum++;
        if (sum_count !== expected[cycle][27:19]) begin
          mismatch("sum_count", int'(sum_count), int'(expected[cycle][27:19]));
        end
        if (sum_phase !== expected[cycle][43:28]) begin
          mismatch("sum_phase", int'(sum_phase), int'(expected[cycle][43:28]));
        end
      end
      if (slope_valid !== expected[cycle][44]) begin
        mismatch("slope_valid", int'(slope_valid), int'(expected[cycle][44]));
      end else if (slope_valid) begin
        checked_slope++;
        if (slope !== expected[cycle][68:45]) begin
          mismatch("slope", int'(signed'(slope)), int'(signed'(expected[cycle][68:45])));
        end
      end
      cycle++;
      if (cycle == count) begin
        $display("regress: %0d cycles, %0d d, %0d sum_ and %0d slope outputs checked, %0d mismatches",
                 count, checked_d, checked_sum, checked_slope, errors);
        if (errors == 0) begin
          $display("PASS");
        end else begin
          $display("FAIL");
        end
        $finish;
      end
      @(negedge clk);
      apply(stimulus[cycle]);
    end
  end

endmodule
