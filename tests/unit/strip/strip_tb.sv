// Unit testbench for pnt_qpsk_strip against vectors from the model

module strip_tb;

  localparam int TAG_WIDTH = 20;
  localparam int LATENCY = 1;
  localparam int MAX_VECTORS = 1 << 18;

  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic [15:0]          in_re;
  logic [15:0]          in_im;
  logic [1:0]           in_bits;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [17:0]          out_re;
  logic [17:0]          out_im;
  logic [TAG_WIDTH-1:0] out_tag;

  pnt_qpsk_strip #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_bits   (in_bits),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag)
  );

  // vectors: input [33:32] bits, [31:16] re, [15:0] im; expected [49:32] re, [17:0] im
  logic [31:0] count_file [1];
  logic [35:0] inputs [MAX_VECTORS];
  logic [63:0] expected [MAX_VECTORS];
  int          accept_edge [MAX_VECTORS];
  int          count;
  string       folder;
  int          gap_percent;
  int          seed;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 30;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({folder, "/count.hex"}, count_file);
    count = int'(count_file[0]);
    $readmemh({folder, "/input.hex"}, inputs, 0, count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, count - 1);
  end

  // clock and reset
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  int edges;
  int sent;
  int received;
  int errors;
  int unused_seed;

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_re = '0;
    in_im = '0;
    in_bits = '0;
    in_tag = '0;
    edges = 0;
    sent = 0;
    received = 0;
    errors = 0;
    unused_seed = $urandom(seed);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // driver and checker, sampling before the edge updates the design
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        if (int'(out_tag) != received) begin
          $display("ERROR order: got tag %0d, expected %0d", out_tag, received);
          errors++;
        end else begin
          if (edges - accept_edge[received] != LATENCY) begin
            $display("ERROR latency: vector %0d took %0d cycles", received, edges - accept_edge[received]);
            errors++;
          end
          if (out_re !== expected[received][49:32] || out_im !== expected[received][17:0]) begin
            if (errors < 20) begin
              $display("ERROR vector %0d (%0d, %0d) bits %b: got (%0d, %0d), expected (%0d, %0d)", received,
                       $signed(inputs[received][31:16]), $signed(inputs[received][15:0]), inputs[received][33:32],
                       $signed(out_re), $signed(out_im),
                       $signed(expected[received][49:32]), $signed(expected[received][17:0]));
            end
            errors++;
          end
        end
        received++;
      end
      if (in_valid) begin
        accept_edge[sent] = edges;
        sent++;
      end
      edges++;
      if (sent < count && ($urandom % 100) >= gap_percent) begin
        in_valid <= 1'b1;
        in_re <= inputs[sent][31:16];
        in_im <= inputs[sent][15:0];
        in_bits <= inputs[sent][33:32];
        in_tag <= TAG_WIDTH'(sent);
      end else begin
        in_valid <= 1'b0;
        in_re <= 16'($urandom);
        in_im <= 16'($urandom);
        in_bits <= 2'($urandom);
        in_tag <= '1;
      end
      if (received == count) begin
        $display("strip: %0d vectors in %0d cycles, %0d mismatches", count, edges, errors);
        if (errors == 0) begin
          $display("PASS");
        end else begin
          $display("FAIL");
        end
        $finish;
      end
    end
  end

  // watchdog
  initial begin
    #(200 * MAX_VECTORS);
    $display("ERROR watchdog: %0d of %0d vectors received", received, count);
    $display("FAIL");
    $finish;
  end

endmodule
