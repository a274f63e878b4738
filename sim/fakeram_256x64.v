// Simulation model of the kit macro fakeram_256x64: writes replace the word
//
// An enabled edge writes wd_in when we_in is 1 and always drives rd_out with the word
// as it was before the edge. Without enable rd_out holds. An unknown enable, write
// enable or address at an edge leaves the whole array and rd_out unknown, as the
// macro's contents are then undefined. Words never written read as unknown.

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // only a four-state simulator can see these as unknown
  wire control_unknown = ((^{we_in, addr_in}) !== 1'b0) && ((^{we_in, addr_in}) !== 1'b1);
  wire enable_unknown = (ce_in !== 1'b0) && (ce_in !== 1'b1);

  integer j;

  always @(posedge clk) begin
    if (enable_unknown || (ce_in && control_unknown)) begin
      for (j = 0; j < WORD_DEPTH; j = j + 1) begin
        mem[j] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
