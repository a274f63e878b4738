// Single-port 256x64 SRAM with a gated macro clock and a registered read port
//
// The macro clock runs only in cycles with an access, and the enable is forced off in
// shift. Read data is registered in the cycle after the read and then held until the
// next read, because the macro output is only defined right after an enabled edge.

module pnt_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable;
  logic        macro_clk;
  logic [63:0] macro_data;
  logic        read_pending;
  logic        data_clk;

  assign enable = access & ~(test_mode & scan_en);

  // macro
  pnt_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  pnt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
