// Output stage with the tone index and flags, a skid register and the out_ pin registers
//
// The output registers drive the pins, and out_ready moves them directly, as an
// ordinary valid/ready stream requires. A skid register catches the beat that the
// pipeline delivers in the cycle a refusal is first seen, and while it is full the
// whole derotation pipeline holds. The tone index comes from the symbol's record, so
// only the last-tone flag travels with each tone.

module pnt_out_stage (
  input  logic        clk,
  input  logic        rst_n,

  // complex multiplier output
  input  logic        tone_valid,
  input  logic [15:0] tone_re,
  input  logic [15:0] tone_im,
  input  logic        tone_sym_last,
  output logic        enable,

  // oldest symbol
  input  logic [10:0] first_tone,
  input  logic        slot_last,
  output logic        release_symbol,

  // refusal in the previous cycle
  output logic        refused,

  // pins
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [10:0] out_tone,
  output logic        out_sym_last,
  output logic        out_slot_last
);

  typedef struct packed {
    logic [15:0] re;
    logic [15:0] im;
    logic [10:0] tone;
    logic        sym_last;
    logic        slot_last;
  } beat_t;

  // index of each tone
  logic        take;
  logic        symbol_start;
  logic [10:0] last_tone;
  beat_t       beat;

  assign take = tone_valid & enable;
  assign release_symbol = take & tone_sym_last;

  assign beat.re = tone_re;
  assign beat.im = tone_im;
  assign beat.tone = symbol_start ? first_tone : last_tone + 11'd1;
  assign beat.sym_last = tone_sym_last;
  assign beat.slot_last = tone_sym_last & slot_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_start <= 1'b1;
    end else if (take) begin
      symbol_start <= tone_sym_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      last_tone <= beat.tone;
    end
  end

  // skid and pin registers
  logic  skid_valid;
  beat_t skid;
  beat_t out_beat;
  logic  out_free;

  assign out_free = ~out_valid | out_ready;
  assign enable = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & (skid_valid | take)) begin
      out_beat <= skid_valid ? skid : beat;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_free & take) begin
      skid <= beat;
    end
  end

  assign {out_re, out_im, out_tone, out_sym_last, out_slot_last} = out_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= out_valid & ~out_ready;
    end
  end

endmodule
