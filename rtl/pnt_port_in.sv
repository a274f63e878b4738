// West-edge port stage of one detector layer.
// The port registers form a skid buffer, so det_ready comes from a register and a beat
// offered while it was high always finds room. The head beat goes to the join, except for
// beats with tone index 2047: on layer 0 they are configuration words for the parser, and on
// the other layers they are taken and dropped here.

module pnt_port_in #(
  parameter bit CONFIG_LAYER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ports_enable,

  input  logic        det_valid,
  output logic        det_ready,
  input  logic [15:0] det_re,
  input  logic [15:0] det_im,
  input  logic [10:0] det_tone,
  input  logic        det_sym_last,
  input  logic        det_slot_last,

  output logic        head_valid,
  output logic [44:0] head_beat,
  input  logic        head_take,

  output logic        word_valid,
  output logic [31:0] word,
  input  logic        word_take
);

  localparam logic [10:0] CONFIG_TONE = 11'd2047;

  // beat layout: is_config, slot_last, sym_last, tone, re, im
  logic [45:0] in_beat;
  logic [45:0] main_beat;
  logic [45:0] skid_beat;
  logic        main_valid;
  logic        skid_valid;
  logic        main_is_config;
  logic        in_fire;
  logic        drop;
  logic        pop;
  logic        advance;
  logic        main_valid_next;
  logic        skid_valid_next;

  assign in_beat = {det_tone == CONFIG_TONE, det_slot_last, det_sym_last, det_tone, det_re, det_im};
  assign in_fire = det_valid & det_ready;

  // head
  assign main_is_config = main_beat[45];
  assign head_valid = main_valid & ~main_is_config;
  assign head_beat = main_beat[44:0];
  assign word = main_beat[31:0];

  if (CONFIG_LAYER) begin : g_config
    assign word_valid = main_valid & main_is_config;
    assign drop = 1'b0;
  end else begin : g_drop
    assign word_valid = 1'b0;
    assign drop = main_valid & main_is_config;
  end

  // skid control
  assign pop = head_take | word_take | drop;
  assign advance = ~main_valid | pop;
  assign main_valid_next = advance ? (skid_valid | in_fire) : 1'b1;
  assign skid_valid_next = skid_valid ? ~advance : (in_fire & ~advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      det_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      det_ready <= ports_enable & ~skid_valid_next;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (advance) begin
      main_beat <= skid_valid ? skid_beat : in_beat;
    end
    if (!skid_valid) begin
      skid_beat <= in_beat;
    end
  end

endmodule
