// Turkana-PNT block top: port pipelines, lockstep join, configuration parser, pool, clocks.
// Detector beats enter at the west edge and the join moves all eight layers in step into
// the partitions, two registers away. Each partition sends one sum_ message per symbol to
// the pool, which broadcasts the pooled phase back on bc_, and the derotated tones leave
// through two skid stages at the east edge.

module pnt_top (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out,

  input  logic [7:0]   det_valid,
  output logic [7:0]   det_ready,
  input  logic [127:0] det_re,
  input  logic [127:0] det_im,
  input  logic [87:0]  det_tone,
  input  logic [7:0]   det_sym_last,
  input  logic [7:0]   det_slot_last,

  output logic [7:0]   dec_valid,
  input  logic [7:0]   dec_ready,
  output logic [127:0] dec_re,
  output logic [127:0] dec_im,
  output logic [87:0]  dec_tone,
  output logic [7:0]   dec_sym_last,
  output logic [7:0]   dec_slot_last
);

  // clocks and resets
  logic             root_clk;
  logic [3:0]       group_clk;
  logic [7:0]       layer_rst_n;
  logic [3:0]       top_rst_n;
  logic             ports_enable;

  // detector side
  logic [7:0]       head_valid;
  logic [7:0][44:0] head_beat;
  logic             head_take;
  logic [7:0]       layer_word_valid;
  logic [7:0][31:0] layer_word;
  logic             word_valid;
  logic [31:0]      word;
  logic             word_ready;
  logic             word_take;
  logic [7:0]       layer_word_take;

  // bank state
  logic             parser_hold;
  logic             pending_set;
  logic             pending_id;
  logic             pending_valid;
  logic             force_valid;
  logic             force_bank;
  logic [1:0]       bank_free;
  logic [21:0]      bank_tones;
  logic [21:0]      bank_k0;
  logic [21:0]      bank_spacing;
  logic [17:0]      bank_count;
  logic [27:0]      bank_time_mask;
  logic [61:0]      bank_seed;
  logic [23:0]      bank_center;
  logic [49:0]      bank_recip_count;
  logic [51:0]      bank_slope_gain;
  logic [9:0]       bank_slope_shift;
  logic [15:0]      bank_mask;
  logic [15:0]      bank_kp;
  logic [15:0]      bank_ki;

  // partition streams
  logic [7:0]       in_valid;
  logic [7:0]       in_ready;
  logic [7:0][44:0] in_beat;
  logic [7:0]       in_bank;
  logic [7:0]       in_skip;
  logic [7:0]       out_valid;
  logic [7:0]       out_ready;
  logic [7:0][44:0] out_beat;
  logic [7:0][44:0] dec_beat;
  logic [7:0][7:0]  layer_scan_out;
  logic [63:0]      layer_scan_in;
  logic [63:0]      retimed_scan_out;

  // pool
  logic [7:0]       sum_valid;
  logic [7:0]       sum_bank;
  logic [7:0][8:0]  sum_count;
  logic [7:0][15:0] sum_phase;
  logic [7:0]       bc_valid;
  logic [15:0]      bc_phase;
  logic             symbol_valid;
  logic             symbol_bank;
  logic             symbol_take;
  logic             symbol_close;
  logic             symbol_close_bank;

  // The top's own four chains are stitched by the flow, so their outputs are tied off here.
  assign scan_out = {4'b0, retimed_scan_out};

  pnt_clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .root_clk     (root_clk),
    .group_clk    (group_clk),
    .layer_rst_n  (layer_rst_n),
    .top_rst_n    (top_rst_n),
    .ports_enable (ports_enable)
  );

  // west-edge port stages
  for (genvar l = 0; l < 8; l++) begin : g_port_in
    pnt_port_in #(
      .CONFIG_LAYER (l == 0)
    ) u_port_in (
      .clk           (root_clk),
      .rst_n         (top_rst_n[0]),
      .ports_enable  (ports_enable),
      .det_valid     (det_valid[l]),
      .det_ready     (det_ready[l]),
      .det_re        (det_re[16*l +: 16]),
      .det_im        (det_im[16*l +: 16]),
      .det_tone      (det_tone[11*l +: 11]),
      .det_sym_last  (det_sym_last[l]),
      .det_slot_last (det_slot_last[l]),
      .head_valid    (head_valid[l]),
      .head_beat     (head_beat[l]),
      .head_take     (head_take),
      .word_valid    (layer_word_valid[l]),
      .word          (layer_word[l]),
      .word_take     (layer_word_take[l])
    );
  end

  // configuration words come from layer 0 only
  assign word_valid = layer_word_valid[0];
  assign word = layer_word[0];
  assign word_take = word_valid & word_ready;
  assign layer_word_take = {7'd0, word_take};

  pnt_in_join u_in_join (
    .clk               (root_clk),
    .rst_n             (top_rst_n[0]),
    .checks_on         (rst_n),
    .head_valid        (head_valid),
    .head_beat         (head_beat),
    .head_take         (head_take),
    .parser_hold       (parser_hold),
    .pending_set       (pending_set),
    .pending_id        (pending_id),
    .bank_mask         (bank_mask),
    .bank_tones        (bank_tones),
    .force_valid       (force_valid),
    .force_bank        (force_bank),
    .pending_valid     (pending_valid),
    .bank_free         (bank_free),
    .layer_in_ready    (in_ready),
    .layer_in_valid    (in_valid),
    .layer_in_beat     (in_beat),
    .layer_cfg_bank    (in_bank),
    .layer_in_skip     (in_skip),
    .layer_out_valid   (out_valid),
    .layer_out_ready   (out_ready),
    .symbol_valid      (symbol_valid),
    .symbol_bank       (symbol_bank),
    .symbol_take       (symbol_take),
    .symbol_close      (symbol_close),
    .symbol_close_bank (symbol_close_bank)
  );

  pnt_cfg_parser u_cfg_parser (
    .clk              (root_clk),
    .rst_n            (top_rst_n[1]),
    .word_valid       (word_valid),
    .word             (word),
    .word_ready       (word_ready),
    .force_valid      (force_valid),
    .force_bank       (force_bank),
    .pending_valid    (pending_valid),
    .bank_free        (bank_free),
    .hold             (parser_hold),
    .pending_set      (pending_set),
    .pending_id       (pending_id),
    .bank_tones       (bank_tones),
    .bank_k0          (bank_k0),
    .bank_spacing     (bank_spacing),
    .bank_count       (bank_count),
    .bank_time_mask   (bank_time_mask),
    .bank_seed        (bank_seed),
    .bank_center      (bank_center),
    .bank_recip_count (bank_recip_count),
    .bank_slope_gain  (bank_slope_gain),
    .bank_slope_shift (bank_slope_shift),
    .bank_mask        (bank_mask),
    .bank_kp          (bank_kp),
    .bank_ki          (bank_ki)
  );

  pnt_pool u_pool (
    .clk               (root_clk),
    .rst_n             (top_rst_n[2]),
    .checks_on         (rst_n),
    .sum_valid         (sum_valid),
    .sum_bank          (sum_bank),
    .sum_count         (sum_count),
    .sum_phase         (sum_phase),
    .bc_valid          (bc_valid),
    .bc_phase          (bc_phase),
    .symbol_valid      (symbol_valid),
    .symbol_bank       (symbol_bank),
    .symbol_take       (symbol_take),
    .symbol_close      (symbol_close),
    .symbol_close_bank (symbol_close_bank),
    .bank_count        (bank_count),
    .bank_mask         (bank_mask),
    .bank_kp           (bank_kp),
    .bank_ki           (bank_ki)
  );

  // east-edge port stages
  for (genvar l = 0; l < 8; l++) begin : g_port_out
    pnt_port_out u_port_out (
      .clk         (root_clk),
      .rst_n       (top_rst_n[3]),
      .layer_valid (out_valid[l]),
      .layer_ready (out_ready[l]),
      .layer_beat  (out_beat[l]),
      .dec_valid   (dec_valid[l]),
      .dec_ready   (dec_ready[l]),
      .dec_beat    (dec_beat[l])
    );

    assign dec_im[16*l +: 16] = dec_beat[l][15:0];
    assign dec_re[16*l +: 16] = dec_beat[l][31:16];
    assign dec_tone[11*l +: 11] = dec_beat[l][42:32];
    assign dec_sym_last[l] = dec_beat[l][43];
    assign dec_slot_last[l] = dec_beat[l][44];
  end

  // scan port retiming
  pnt_scan_retime u_scan_retime (
    .root_clk       (root_clk),
    .group_clk      (group_clk),
    .pin_scan_in    (scan_in[63:0]),
    .pin_scan_out   (retimed_scan_out),
    .layer_scan_in  (layer_scan_in),
    .layer_scan_out (layer_scan_out)
  );

  // partitions, layers 0 to 3 in the south row and 4 to 7 in the north row

  pnt_layer u_layer0 (
    .clk              (group_clk[0]),
    .rst_n            (layer_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[7:0]),
    .scan_out         (layer_scan_out[0]),
    .in_valid         (in_valid[0]),
    .in_ready         (in_ready[0]),
    .in_re            (in_beat[0][31:16]),
    .in_im            (in_beat[0][15:0]),
    .in_tone          (in_beat[0][42:32]),
    .in_sym_last      (in_beat[0][43]),
    .in_slot_last     (in_beat[0][44]),
    .in_skip          (in_skip[0]),
    .cfg_bank         (in_bank[0]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[0]),
    .out_ready        (out_ready[0]),
    .out_re           (out_beat[0][31:16]),
    .out_im           (out_beat[0][15:0]),
    .out_tone         (out_beat[0][42:32]),
    .out_sym_last     (out_beat[0][43]),
    .out_slot_last    (out_beat[0][44]),
    .sum_valid        (sum_valid[0]),
    .sum_bank         (sum_bank[0]),
    .sum_count        (sum_count[0]),
    .sum_phase        (sum_phase[0]),
    .bc_valid         (bc_valid[0]),
    .bc_phase         (bc_phase)
  );

  pnt_layer u_layer1 (
    .clk              (group_clk[1]),
    .rst_n            (layer_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[15:8]),
    .scan_out         (layer_scan_out[1]),
    .in_valid         (in_valid[1]),
    .in_ready         (in_ready[1]),
    .in_re            (in_beat[1][31:16]),
    .in_im            (in_beat[1][15:0]),
    .in_tone          (in_beat[1][42:32]),
    .in_sym_last      (in_beat[1][43]),
    .in_slot_last     (in_beat[1][44]),
    .in_skip          (in_skip[1]),
    .cfg_bank         (in_bank[1]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[1]),
    .out_ready        (out_ready[1]),
    .out_re           (out_beat[1][31:16]),
    .out_im           (out_beat[1][15:0]),
    .out_tone         (out_beat[1][42:32]),
    .out_sym_last     (out_beat[1][43]),
    .out_slot_last    (out_beat[1][44]),
    .sum_valid        (sum_valid[1]),
    .sum_bank         (sum_bank[1]),
    .sum_count        (sum_count[1]),
    .sum_phase        (sum_phase[1]),
    .bc_valid         (bc_valid[1]),
    .bc_phase         (bc_phase)
  );

  pnt_layer u_layer2 (
    .clk              (group_clk[2]),
    .rst_n            (layer_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[23:16]),
    .scan_out         (layer_scan_out[2]),
    .in_valid         (in_valid[2]),
    .in_ready         (in_ready[2]),
    .in_re            (in_beat[2][31:16]),
    .in_im            (in_beat[2][15:0]),
    .in_tone          (in_beat[2][42:32]),
    .in_sym_last      (in_beat[2][43]),
    .in_slot_last     (in_beat[2][44]),
    .in_skip          (in_skip[2]),
    .cfg_bank         (in_bank[2]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[2]),
    .out_ready        (out_ready[2]),
    .out_re           (out_beat[2][31:16]),
    .out_im           (out_beat[2][15:0]),
    .out_tone         (out_beat[2][42:32]),
    .out_sym_last     (out_beat[2][43]),
    .out_slot_last    (out_beat[2][44]),
    .sum_valid        (sum_valid[2]),
    .sum_bank         (sum_bank[2]),
    .sum_count        (sum_count[2]),
    .sum_phase        (sum_phase[2]),
    .bc_valid         (bc_valid[2]),
    .bc_phase         (bc_phase)
  );

  pnt_layer u_layer3 (
    .clk              (group_clk[3]),
    .rst_n            (layer_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[31:24]),
    .scan_out         (layer_scan_out[3]),
    .in_valid         (in_valid[3]),
    .in_ready         (in_ready[3]),
    .in_re            (in_beat[3][31:16]),
    .in_im            (in_beat[3][15:0]),
    .in_tone          (in_beat[3][42:32]),
    .in_sym_last      (in_beat[3][43]),
    .in_slot_last     (in_beat[3][44]),
    .in_skip          (in_skip[3]),
    .cfg_bank         (in_bank[3]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[3]),
    .out_ready        (out_ready[3]),
    .out_re           (out_beat[3][31:16]),
    .out_im           (out_beat[3][15:0]),
    .out_tone         (out_beat[3][42:32]),
    .out_sym_last     (out_beat[3][43]),
    .out_slot_last    (out_beat[3][44]),
    .sum_valid        (sum_valid[3]),
    .sum_bank         (sum_bank[3]),
    .sum_count        (sum_count[3]),
    .sum_phase        (sum_phase[3]),
    .bc_valid         (bc_valid[3]),
    .bc_phase         (bc_phase)
  );

  pnt_layer u_layer4 (
    .clk              (group_clk[0]),
    .rst_n            (layer_rst_n[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[39:32]),
    .scan_out         (layer_scan_out[4]),
    .in_valid         (in_valid[4]),
    .in_ready         (in_ready[4]),
    .in_re            (in_beat[4][31:16]),
    .in_im            (in_beat[4][15:0]),
    .in_tone          (in_beat[4][42:32]),
    .in_sym_last      (in_beat[4][43]),
    .in_slot_last     (in_beat[4][44]),
    .in_skip          (in_skip[4]),
    .cfg_bank         (in_bank[4]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[4]),
    .out_ready        (out_ready[4]),
    .out_re           (out_beat[4][31:16]),
    .out_im           (out_beat[4][15:0]),
    .out_tone         (out_beat[4][42:32]),
    .out_sym_last     (out_beat[4][43]),
    .out_slot_last    (out_beat[4][44]),
    .sum_valid        (sum_valid[4]),
    .sum_bank         (sum_bank[4]),
    .sum_count        (sum_count[4]),
    .sum_phase        (sum_phase[4]),
    .bc_valid         (bc_valid[4]),
    .bc_phase         (bc_phase)
  );

  pnt_layer u_layer5 (
    .clk              (group_clk[1]),
    .rst_n            (layer_rst_n[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[47:40]),
    .scan_out         (layer_scan_out[5]),
    .in_valid         (in_valid[5]),
    .in_ready         (in_ready[5]),
    .in_re            (in_beat[5][31:16]),
    .in_im            (in_beat[5][15:0]),
    .in_tone          (in_beat[5][42:32]),
    .in_sym_last      (in_beat[5][43]),
    .in_slot_last     (in_beat[5][44]),
    .in_skip          (in_skip[5]),
    .cfg_bank         (in_bank[5]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[5]),
    .out_ready        (out_ready[5]),
    .out_re           (out_beat[5][31:16]),
    .out_im           (out_beat[5][15:0]),
    .out_tone         (out_beat[5][42:32]),
    .out_sym_last     (out_beat[5][43]),
    .out_slot_last    (out_beat[5][44]),
    .sum_valid        (sum_valid[5]),
    .sum_bank         (sum_bank[5]),
    .sum_count        (sum_count[5]),
    .sum_phase        (sum_phase[5]),
    .bc_valid         (bc_valid[5]),
    .bc_phase         (bc_phase)
  );

  pnt_layer u_layer6 (
    .clk              (group_clk[2]),
    .rst_n            (layer_rst_n[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[55:48]),
    .scan_out         (layer_scan_out[6]),
    .in_valid         (in_valid[6]),
    .in_ready         (in_ready[6]),
    .in_re            (in_beat[6][31:16]),
    .in_im            (in_beat[6][15:0]),
    .in_tone          (in_beat[6][42:32]),
    .in_sym_last      (in_beat[6][43]),
    .in_slot_last     (in_beat[6][44]),
    .in_skip          (in_skip[6]),
    .cfg_bank         (in_bank[6]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[6]),
    .out_ready        (out_ready[6]),
    .out_re           (out_beat[6][31:16]),
    .out_im           (out_beat[6][15:0]),
    .out_tone         (out_beat[6][42:32]),
    .out_sym_last     (out_beat[6][43]),
    .out_slot_last    (out_beat[6][44]),
    .sum_valid        (sum_valid[6]),
    .sum_bank         (sum_bank[6]),
    .sum_count        (sum_count[6]),
    .sum_phase        (sum_phase[6]),
    .bc_valid         (bc_valid[6]),
    .bc_phase         (bc_phase)
  );

  pnt_layer u_layer7 (
    .clk              (group_clk[3]),
    .rst_n            (layer_rst_n[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (layer_scan_in[63:56]),
    .scan_out         (layer_scan_out[7]),
    .in_valid         (in_valid[7]),
    .in_ready         (in_ready[7]),
    .in_re            (in_beat[7][31:16]),
    .in_im            (in_beat[7][15:0]),
    .in_tone          (in_beat[7][42:32]),
    .in_sym_last      (in_beat[7][43]),
    .in_slot_last     (in_beat[7][44]),
    .in_skip          (in_skip[7]),
    .cfg_bank         (in_bank[7]),
    .cfg_k0           (bank_k0),
    .cfg_spacing      (bank_spacing),
    .cfg_count        (bank_count),
    .cfg_time_mask    (bank_time_mask),
    .cfg_seed         (bank_seed),
    .cfg_center       (bank_center),
    .cfg_recip_count  (bank_recip_count),
    .cfg_slope_gain   (bank_slope_gain),
    .cfg_slope_shift  (bank_slope_shift),
    .out_valid        (out_valid[7]),
    .out_ready        (out_ready[7]),
    .out_re           (out_beat[7][31:16]),
    .out_im           (out_beat[7][15:0]),
    .out_tone         (out_beat[7][42:32]),
    .out_sym_last     (out_beat[7][43]),
    .out_slot_last    (out_beat[7][44]),
    .sum_valid        (sum_valid[7]),
    .sum_bank         (sum_bank[7]),
    .sum_count        (sum_count[7]),
    .sum_phase        (sum_phase[7]),
    .bc_valid         (bc_valid[7]),
    .bc_phase         (bc_phase)
  );

endmodule
