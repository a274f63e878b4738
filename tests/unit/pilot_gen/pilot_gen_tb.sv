// Unit testbench for pnt_pilot_gen: cycle-by-cycle stimulus and the bits expected in every cycle

module pilot_gen_tb;

  localparam int MAX_CYCLES = 1 << 18;

  logic        clk;
  logic        rst_n;
  logic        load;
  logic [30:0] seed;
  logic [3:0]  symbol_index;
  logic        advance;
  logic [1:0]  bits;

  pnt_pilot_gen dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .load         (load),
    .seed         (seed),
    .symbol_index (symbol_index),
    .advance      (advance),
    .bits         (bits)
  );

  // stimulus [0] reset, [1] load, [2] advance, [6:3] symbol index, [38:8] seed; expected [1:0] bits
  logic [31:0] count_file [1];
  logic [39:0] stimulus [MAX_CYCLES];
  logic [1:0]  expected [MAX_CYCLES];
  int          count;
  string       folder;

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

  task automatic apply(input logic [39:0] word);
    rst_n <= !word[0];
    load <= word[1];
    advance <= word[2];
    symbol_index <= word[6:3];
    seed <= word[38:8];
  endtask

  int cycle;
  int errors;
  logic started;

  initial begin
    started = 1'b0;
    cycle = 0;
    errors = 0;
    apply(40'd1);
    repeat (4) @(posedge clk);
    apply(stimulus[0]);
    started = 1'b1;
  end

  // compare the cycle that is ending, then apply the next one
  always @(posedge clk) begin
    if (started) begin
      if (bits !== expected[cycle]) begin
        if (errors < 20) begin
          $display("ERROR cycle %0d: got bits %b, expected %b", cycle, bits, expected[cycle]);
        end
        errors++;
      end
      cycle++;
      if (cycle == count) begin
        $display("pilot_gen: %0d cycles, %0d mismatches", count, errors);
        if (errors == 0) begin
          $display("PASS");
        end else begin
          $display("FAIL");
        end
        $finish;
      end
      apply(stimulus[cycle]);
    end
  end

endmodule
