// Tester side of a scan shift test: flush, chain length, then a pattern through every chain

`timescale 1ps/1ps

module scan_shifter #(
  parameter int CHAINS = 8,
  parameter int FIRST = 0
) (
  output logic              scan_clk,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam time PERIOD = 5000;
  // scan_en and test_mode change only after scan_clk has been low this long
  localparam time QUIET = 10000;
  // outputs are strobed this long before the next rising edge
  localparam time STROBE = 200;

  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  int length [CHAINS];
  logic [CHAINS-1:0] idle;
  logic [CHAINS-1:0] sampled;
  int errors;
  int flush;
  int longest;
  string expected_file;

  logic [CHAINS-1:0] pattern [$];

  // the tester's own wait, shortened by +quiet=PS only to see the protocol check fail
  time quiet = QUIET;
  time clock_fell = 0;

  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("quiet=%d", quiet));
  end

  // One shift cycle: scan_in changes while the clock is low, the rising edge is at mid-period,
  // and scan_out is strobed just before the next rising edge.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(PERIOD / 2);
    scan_clk = 1'b1;
    #(PERIOD / 2);
    scan_clk = 1'b0;
    #(PERIOD / 2 - STROBE);
    sampled = scan_out;
    #(STROBE);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("SCAN SHIFT ERROR %0t ps: %s", $time, message);
    end
  endtask

  // Test control protocol
  // The capture constraints hold the group muxes at bypass and leave out the stagger gate's
  // clock-gating check because of this rule.
  always @(negedge scan_clk) begin
    clock_fell = $time;
  end

  always @(scan_en or test_mode) begin
    if ($time > 0 && (scan_clk !== 1'b0 || $time - clock_fell < QUIET)) begin
      fail($sformatf("scan_en or test_mode changed %0d ps after scan_clk fell", $time - clock_fell));
    end
  end

  initial begin
    int seed;
    int limit;
    int line_count;
    int file;
    int code;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] past;

    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // expected lengths and polarities, one chain a line: "length inverted"
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
      expected_inverted[c] = -1;
    end
    longest = 0;
    if ($value$plusargs("expected=%s", expected_file)) begin
      file = $fopen(expected_file, "r");
      if (file == 0) begin
        $display("SCAN SHIFT ERROR: cannot read %s", expected_file);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      line_count = 0;
      while (line_count < CHAINS && !$feof(file)) begin
        code = $fscanf(file, "%d %d\n", expected_length[line_count], expected_inverted[line_count]);
        if (code == 2) begin
          if (expected_length[line_count] > longest) begin
            longest = expected_length[line_count];
          end
          line_count++;
        end else begin
          break;
        end
      end
      $fclose(file);
      if (line_count != CHAINS) begin
        $display("SCAN SHIFT ERROR: %s has %0d chains, %0d expected", expected_file, line_count, CHAINS);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
    end
    flush = (longest > 0) ? longest + 16 : 1024;
    void'($value$plusargs("flush=%d", flush));

    // Enter shift
    // The clock has been low since time 0, so test_mode and then scan_en may rise.
    #(quiet);
    test_mode = 1'b1;
    #(quiet);
    scan_en = 1'b1;
    #(quiet);

    // Flush with zeros. Every chain must then give a constant, which tells its polarity.
    repeat (flush) begin
      shift('0);
    end
    idle = sampled;
    $display("flushed with %0d cycles at %0t ps", flush, $time);
    for (int c = 0; c < CHAINS; c++) begin
      if (idle[c] !== 1'b0 && idle[c] !== 1'b1) begin
        fail($sformatf("chain %0d gives %b after %0d zeros", FIRST + c, idle[c], flush));
      end
    end

    // Length: cycles from a single one at scan_in to its edge at scan_out
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    shift('1);
    limit = flush;
    for (int cycle = 1; cycle <= limit; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && sampled[c] !== idle[c]) begin
          length[c] = cycle;
        end
      end
      shift('0);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        fail($sformatf("chain %0d: the marker never came out", FIRST + c));
      end else if (expected_length[c] >= 0 && length[c] != expected_length[c]) begin
        fail($sformatf("chain %0d: length %0d, netlist has %0d", FIRST + c, length[c], expected_length[c]));
      end
      if (expected_inverted[c] >= 0 && idle[c] !== expected_inverted[c][0]) begin
        fail($sformatf("chain %0d: %0s after zeros, netlist has %0s", FIRST + c,
          idle[c] ? "inverted" : "not inverted", expected_inverted[c] ? "inverted" : "not inverted"));
      end
    end
    $display("lengths measured at %0t ps", $time);

    // drain the marker
    repeat (flush) begin
      shift('0);
    end

    // Pattern
    // A random pattern is loaded through every chain and shifted out behind a second one, and
    // each bit must leave its chain after its length, inverted by the chain's polarity.
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    for (int cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = $urandom_range(1, 0);
      end
      pattern.push_back(bits);
      shift(bits);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && cycle + 1 >= length[c]) begin
          past = pattern[cycle + 1 - length[c]];
          expected[c] = past[c] ^ idle[c];
          if (sampled[c] !== expected[c]) begin
            fail($sformatf("chain %0d: bit %0d of the pattern came out %b, expected %b", FIRST + c,
              cycle + 1 - length[c], sampled[c], expected[c]));
          end
        end
      end
    end

    // Leave shift with the clock low
    #(quiet);
    scan_en = 1'b0;
    #(quiet);
    test_mode = 1'b0;

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0s, %0d pattern bits compared", FIRST + c, length[c],
        idle[c] === 1'b1 ? "inverted" : "not inverted", 2 * longest + 8 - length[c] + 1);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
