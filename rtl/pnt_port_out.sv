// Output pipeline of one decoder layer: two skid stages from the partition to the east edge.
// Stage 0 sits on the spine near the partition and stage 1 forms the east-edge port
// registers. Each stage's ready toward its source comes from a register, so out_ready and
// the stage 0 enable never see dec_ready in the same cycle.

module pnt_port_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        layer_valid,
  output logic        layer_ready,
  input  logic [44:0] layer_beat,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [44:0] dec_beat
);

  logic [1:0]  main_valid;
  logic [1:0]  skid_valid;
  logic [1:0]  in_ready;
  logic [1:0]  in_valid;
  logic [1:0]  out_ready;
  logic [1:0]  advance;
  logic [1:0]  main_valid_next;
  logic [1:0]  skid_valid_next;
  logic [44:0] in_beat [2];
  logic [44:0] main_beat [2];
  logic [44:0] skid_beat [2];

  // stage wiring
  assign in_valid[0] = layer_valid;
  assign in_beat[0] = layer_beat;
  assign layer_ready = in_ready[0];
  assign in_valid[1] = main_valid[0];
  assign in_beat[1] = main_beat[0];
  assign out_ready[0] = in_ready[1];
  assign out_ready[1] = dec_ready;
  assign dec_valid = main_valid[1];
  assign dec_beat = main_beat[1];

  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic in_fire;

    assign in_fire = in_valid[s] & in_ready[s];
    assign advance[s] = ~main_valid[s] | out_ready[s];
    assign main_valid_next[s] = advance[s] ? (skid_valid[s] | in_fire) : 1'b1;
    assign skid_valid_next[s] = skid_valid[s] ? ~advance[s] : (in_fire & ~advance[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= '0;
      skid_valid <= '0;
      in_ready <= '0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (advance[s]) begin
        main_beat[s] <= skid_valid[s] ? skid_beat[s] : in_beat[s];
      end
      if (!skid_valid[s]) begin
        skid_beat[s] <= in_beat[s];
      end
    end
  end

endmodule
