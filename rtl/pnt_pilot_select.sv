// Pilot selection for the tone at the head of the input FIFO
//
// We keep the symbol index j, the count M of pilot symbols in the slot, the pilot index
// i and the next pilot tone of the symbol in progress. A tone that starts a symbol takes
// its bank from its own beat and starts the pilot search at k0, so every output here is
// valid for the head tone whether or not it opens a symbol. State moves only when the
// head is taken.

module pnt_pilot_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // head of the input FIFO
  input  logic [10:0] head_tone,
  input  logic        head_sym_last,
  input  logic        head_slot_last,
  input  logic        head_bank,
  input  logic        take,

  // both configuration banks
  input  logic [21:0] cfg_k0,
  input  logic [21:0] cfg_spacing,
  input  logic [17:0] cfg_count,
  input  logic [27:0] cfg_time_mask,
  input  logic [61:0] cfg_seed,

  // head tone
  output logic        symbol_start,
  output logic        bank,
  output logic        pilot,
  output logic        first_pilot,
  output logic [3:0]  pilot_symbols,
  output logic [1:0]  pilot_bits
);

  logic        in_symbol;
  logic        slot_start;
  logic        symbol_bank;
  logic [3:0]  symbol_index;
  logic [3:0]  symbol_pilot_symbols;
  logic        symbol_carries;
  logic [8:0]  pilot_index;
  logic [10:0] pilot_tone;

  // a symbol starting with the head
  logic [3:0]  start_index;
  logic [13:0] start_mask;
  logic        start_carries;
  logic [3:0]  start_pilot_symbols;

  assign symbol_start = ~in_symbol;
  assign bank = in_symbol ? symbol_bank : head_bank;

  always_comb begin
    start_index = 4'd0;
    if (!slot_start) begin
      start_index = (symbol_index == 4'd15) ? 4'd15 : symbol_index + 4'd1;
    end
  end

  assign start_mask = head_bank ? cfg_time_mask[27:14] : cfg_time_mask[13:0];
  assign start_carries = (start_index <= 4'd13) & start_mask[start_index];
  assign start_pilot_symbols = (slot_start ? 4'd0 : symbol_pilot_symbols) + {3'd0, start_carries};

  // pilot match
  logic [10:0] k0;
  logic [10:0] spacing;
  logic [8:0]  count;
  logic        carries;
  logic [8:0]  index;
  logic [10:0] expected;

  assign k0 = bank ? cfg_k0[21:11] : cfg_k0[10:0];
  assign spacing = bank ? cfg_spacing[21:11] : cfg_spacing[10:0];
  assign count = bank ? cfg_count[17:9] : cfg_count[8:0];

  assign carries = in_symbol ? symbol_carries : start_carries;
  assign index = in_symbol ? pilot_index : 9'd0;
  assign expected = in_symbol ? pilot_tone : k0;

  assign pilot = carries & (head_tone == expected) & (index < count);
  assign first_pilot = pilot & (index == 9'd0);
  assign pilot_symbols = in_symbol ? symbol_pilot_symbols : start_pilot_symbols;

  // symbol state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      slot_start <= 1'b1;
      symbol_bank <= 1'b0;
      symbol_index <= 4'd0;
      symbol_pilot_symbols <= 4'd0;
      symbol_carries <= 1'b0;
      pilot_index <= 9'd0;
      pilot_tone <= 11'd0;
    end else if (take) begin
      in_symbol <= ~head_sym_last;
      slot_start <= head_sym_last & head_slot_last;
      if (!in_symbol) begin
        symbol_bank <= head_bank;
        symbol_index <= start_index;
        symbol_pilot_symbols <= start_pilot_symbols;
        symbol_carries <= start_carries;
      end
      pilot_index <= pilot ? index + 9'd1 : index;
      pilot_tone <= pilot ? expected + spacing : expected;
    end
  end

  // Gold bits
  logic [30:0] seed;

  assign seed = bank ? cfg_seed[61:31] : cfg_seed[30:0];

  pnt_pilot_gen u_pilot_gen (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .load         (~in_symbol),
    .seed         (seed),
    .symbol_index (start_index),
    .advance      (take & pilot),
    .bits         (pilot_bits)
  );

endmodule
