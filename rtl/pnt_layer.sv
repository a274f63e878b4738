// One layer's partition with pilot regression, symbol buffer and derotation
//
// Tones enter through an input FIFO. Pilots go through the strip, the vectoring CORDIC
// and the residue store to the regression, which sends one sum_ message a symbol,
// while every tone is written into the symbol buffer. When the pool's phase for the
// oldest symbol arrives, each tone is read back, derotated by the rotator and the
// complex multiplier, and sent on. Every port is registered next to its pin except
// out_ready, which moves the output registers in the same cycle.

module pnt_layer #(
  parameter int ROT_WIDTH = 14,
  parameter int LATENCY_LIMIT = 60
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // tone stream in
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [10:0] in_tone,
  input  logic        in_sym_last,
  input  logic        in_slot_last,
  input  logic        in_skip,

  // configuration, both banks
  input  logic        cfg_bank,
  input  logic [21:0] cfg_k0,
  input  logic [21:0] cfg_spacing,
  input  logic [17:0] cfg_count,
  input  logic [27:0] cfg_time_mask,
  input  logic [61:0] cfg_seed,
  input  logic [23:0] cfg_center,
  input  logic [49:0] cfg_recip_count,
  input  logic [51:0] cfg_slope_gain,
  input  logic [9:0]  cfg_slope_shift,

  // derotated stream out
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [10:0] out_tone,
  output logic        out_sym_last,
  output logic        out_slot_last,

  // pilot sums
  output logic        sum_valid,
  output logic        sum_bank,
  output logic [8:0]  sum_count,
  output logic [15:0] sum_phase,

  // phase broadcast
  input  logic        bc_valid,
  input  logic [15:0] bc_phase
);

  // latencies of the datapath units and of the pool with the spine
  localparam int SUM_LATENCY = 2;
  localparam int SLOPE_LATENCY = 12;
  localparam int SYMBOL_SPACING = 8;
  localparam int ROTATOR_LATENCY = 1 + (ROT_WIDTH + 1) / 2;
  localparam int POOL_LATENCY = 12;

  // Loop latency L0, from the last tone on in_valid to the symbol's first tone on
  // out_valid. The symbol reaches the accumulation stage 15 cycles after in_valid. Its
  // first tone can start once the phase is back (the regression's sum latency, the pool
  // and two pin registers) and its first-tone product is ready (the slope, a load and
  // three multiply steps), and reaches out_valid 5 cycles after the rotator.
  localparam int PHASE_BACK = SUM_LATENCY + POOL_LATENCY + 2;
  localparam int PRODUCT_READY = SLOPE_LATENCY + 4;
  localparam int START = (PHASE_BACK > PRODUCT_READY) ? PHASE_BACK : PRODUCT_READY;
  localparam int LOOP_LATENCY = 15 + START + 5 + ROTATOR_LATENCY;

  // The first pilot of a symbol trails the previous pilot by at least 4 cycles, so that
  // its residue read follows the last write and the previous symbol's mean has taken the
  // angle of its own first pilot, 3 cycles after its last angle.
  localparam int HOLD = 4;

  assign scan_out = 8'd0;

  // input pin registers
  logic        reset_n;
  logic        beat_valid;
  logic [15:0] beat_re;
  logic [15:0] beat_im;
  logic [10:0] beat_tone;
  logic        beat_sym_last;
  logic        beat_slot_last;
  logic        beat_bank;
  logic [21:0] k0;
  logic [21:0] spacing;
  logic [17:0] count;
  logic [27:0] time_mask;
  logic [61:0] seed;
  logic [23:0] center;
  logic [49:0] recip_count;
  logic [51:0] slope_gain;
  logic [9:0]  slope_shift;
  logic        phase_valid;
  logic [15:0] phase;
  logic        skip;

  // The reset from the top is registered like every other input.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      phase_valid <= 1'b0;
      skip <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      phase_valid <= bc_valid;
      skip <= in_skip;
    end
  end

  always_ff @(posedge clk) begin
    beat_re <= in_re;
    beat_im <= in_im;
    beat_tone <= in_tone;
    beat_sym_last <= in_sym_last;
    beat_slot_last <= in_slot_last;
    beat_bank <= cfg_bank;
    k0 <= cfg_k0;
    spacing <= cfg_spacing;
    count <= cfg_count;
    time_mask <= cfg_time_mask;
    seed <= cfg_seed;
    center <= cfg_center;
    recip_count <= cfg_recip_count;
    slope_gain <= cfg_slope_gain;
    slope_shift <= cfg_slope_shift;
    phase <= bc_phase;
  end

  // input stage
  logic        room;
  logic        records_full;
  logic        refused;
  logic        tone_valid;
  logic [15:0] tone_re;
  logic [15:0] tone_im;
  logic        tone_sym_last;
  logic        tone_pilot;
  logic        tone_rejoin;
  logic [1:0]  tone_bits;
  logic        tone_bank;
  logic [3:0]  tone_pilot_symbols;
  logic [10:0] record_first_tone;
  logic [10:0] record_tones;
  logic        record_slot_last;
  logic [12:0] record_delta;

  pnt_in_stage #(
    .HOLD           (HOLD),
    .SYMBOL_SPACING (SYMBOL_SPACING),
    .LOOP_LATENCY   (LOOP_LATENCY),
    .LATENCY_LIMIT  (LATENCY_LIMIT)
  ) u_in_stage (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .beat_valid         (beat_valid),
    .beat_re            (beat_re),
    .beat_im            (beat_im),
    .beat_tone          (beat_tone),
    .beat_sym_last      (beat_sym_last),
    .beat_slot_last     (beat_slot_last),
    .beat_bank          (beat_bank),
    .skip               (skip),
    .in_ready           (in_ready),
    .cfg_k0             (k0),
    .cfg_spacing        (spacing),
    .cfg_count          (count),
    .cfg_time_mask      (time_mask),
    .cfg_seed           (seed),
    .cfg_center         (center),
    .room               (room),
    .records_full       (records_full),
    .refused            (refused),
    .tone_valid         (tone_valid),
    .tone_re            (tone_re),
    .tone_im            (tone_im),
    .tone_sym_last      (tone_sym_last),
    .tone_pilot         (tone_pilot),
    .tone_rejoin        (tone_rejoin),
    .tone_bits          (tone_bits),
    .tone_bank          (tone_bank),
    .tone_pilot_symbols (tone_pilot_symbols),
    .record_first_tone  (record_first_tone),
    .record_tones       (record_tones),
    .record_slot_last   (record_slot_last),
    .record_delta       (record_delta)
  );

  // pilot strip and angle
  logic        strip_valid;
  logic [17:0] strip_re;
  logic [17:0] strip_im;
  logic        strip_rejoin;
  logic        angle_valid;
  logic [15:0] angle;
  logic        angle_rejoin;

  pnt_qpsk_strip #(
    .TAG_WIDTH (1)
  ) u_strip (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .in_valid  (tone_valid & tone_pilot),
    .in_re     (tone_re),
    .in_im     (tone_im),
    .in_bits   (tone_bits),
    .in_tag    (tone_rejoin),
    .out_valid (strip_valid),
    .out_re    (strip_re),
    .out_im    (strip_im),
    .out_tag   (strip_rejoin)
  );

  pnt_cordic_vector #(
    .TAG_WIDTH (1)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .in_valid  (strip_valid),
    .in_re     (strip_re),
    .in_im     (strip_im),
    .in_tag    (strip_rejoin),
    .out_valid (angle_valid),
    .out_angle (angle),
    .out_tag   (angle_rejoin)
  );

  // residue sums and regression
  logic [16:0] difference;
  logic        angle_first;
  logic        acc_valid;
  logic [16:0] acc_difference;
  logic [20:0] acc_residue;
  logic [7:0]  acc_index;
  logic        acc_last_pilot;
  logic        acc_sym_end;
  logic [3:0]  acc_pilot_symbols;
  logic [8:0]  acc_count;
  logic [24:0] acc_recip_count;
  logic [25:0] acc_slope_gain;
  logic [4:0]  acc_slope_shift;
  logic        regress_sum_valid;
  logic [8:0]  regress_sum_count;
  logic [15:0] regress_sum_phase;
  logic        regress_sum_bank;
  logic        slope_valid;
  logic [23:0] slope;

  pnt_residue_store u_residue (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .tone_valid         (tone_valid),
    .tone_pilot         (tone_pilot),
    .tone_sym_last      (tone_sym_last),
    .tone_slot_last     (record_slot_last),
    .tone_bank          (tone_bank),
    .tone_pilot_symbols (tone_pilot_symbols),
    .cfg_count          (count),
    .cfg_recip_count    (recip_count),
    .cfg_slope_gain     (slope_gain),
    .cfg_slope_shift    (slope_shift),
    .difference         (difference),
    .angle_first        (angle_first),
    .acc_valid          (acc_valid),
    .acc_difference     (acc_difference),
    .acc_residue        (acc_residue),
    .acc_index          (acc_index),
    .acc_last_pilot     (acc_last_pilot),
    .acc_sym_end        (acc_sym_end),
    .acc_pilot_symbols  (acc_pilot_symbols),
    .acc_count          (acc_count),
    .acc_recip_count    (acc_recip_count),
    .acc_slope_gain     (acc_slope_gain),
    .acc_slope_shift    (acc_slope_shift),
    .sum_valid          (regress_sum_valid),
    .sum_bank           (regress_sum_bank)
  );

  pnt_regress u_regress (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .tone_valid     (tone_valid),
    .angle_valid    (angle_valid),
    .angle          (angle),
    .angle_first    (angle_first),
    .angle_rejoin   (angle_rejoin),
    .d_valid        (),
    .d              (difference),
    .acc_valid      (acc_valid),
    .acc_d          (acc_difference),
    .acc_residue    (acc_residue),
    .acc_index      (acc_index),
    .acc_last_pilot (acc_last_pilot),
    .sym_end        (acc_sym_end),
    .sym_m          (acc_pilot_symbols),
    .count_n        (acc_count),
    .recip_count    (acc_recip_count),
    .slope_gain     (acc_slope_gain),
    .slope_shift    (acc_slope_shift),
    .sum_valid      (regress_sum_valid),
    .sum_count      (regress_sum_count),
    .sum_phase      (regress_sum_phase),
    .slope_valid    (slope_valid),
    .slope          (slope)
  );

  // sum_ pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= regress_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (regress_sum_valid) begin
      sum_bank <= regress_sum_bank;
      sum_count <= regress_sum_count;
      sum_phase <= regress_sum_phase;
    end
  end

  // symbol buffer
  logic        next_ready;
  logic [23:0] next_slope;
  logic [12:0] next_delta;
  logic [10:0] next_tones;
  logic        next_start;
  logic        launch_present;
  logic [15:0] launch_re;
  logic [15:0] launch_im;
  logic        launch_take;
  logic        launch_last;
  logic [10:0] out_first_tone;
  logic        out_symbol_slot_last;
  logic        out_release;

  pnt_symbol_buffer u_buffer (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .tone_valid        (tone_valid),
    .tone_re           (tone_re),
    .tone_im           (tone_im),
    .tone_sym_last     (tone_sym_last),
    .record_first_tone (record_first_tone),
    .record_tones      (record_tones),
    .record_slot_last  (record_slot_last),
    .record_delta      (record_delta),
    .room              (room),
    .records_full      (records_full),
    .slope_valid       (slope_valid),
    .slope             (slope),
    .next_ready        (next_ready),
    .next_slope        (next_slope),
    .next_delta        (next_delta),
    .next_tones        (next_tones),
    .next_start        (next_start),
    .launch_present    (launch_present),
    .launch_re         (launch_re),
    .launch_im         (launch_im),
    .launch_take       (launch_take),
    .launch_last       (launch_last),
    .out_first_tone    (out_first_tone),
    .out_slot_last     (out_symbol_slot_last),
    .out_release       (out_release)
  );

  // derotation angle
  logic        enable;
  logic        rotate_valid;
  logic [15:0] rotate_angle;
  logic        rotate_sym_last;
  logic [15:0] rotate_re;
  logic [15:0] rotate_im;

  pnt_phase_queue u_phase_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .phase_valid    (phase_valid),
    .phase          (phase),
    .next_ready     (next_ready),
    .next_slope     (next_slope),
    .next_delta     (next_delta),
    .next_tones     (next_tones),
    .next_start     (next_start),
    .launch_present (launch_present),
    .launch_re      (launch_re),
    .launch_im      (launch_im),
    .launch_take    (launch_take),
    .launch_last    (launch_last),
    .enable         (enable),
    .angle_valid    (rotate_valid),
    .angle          (rotate_angle),
    .angle_sym_last (rotate_sym_last),
    .angle_re       (rotate_re),
    .angle_im       (rotate_im)
  );

  // rotator and complex multiplier
  logic                 phasor_valid;
  logic [ROT_WIDTH-1:0] phasor_cos;
  logic [ROT_WIDTH-1:0] phasor_sin;
  logic [32:0]          phasor_tag;
  logic                 product_valid;
  logic [15:0]          product_re;
  logic [15:0]          product_im;
  logic                 product_sym_last;

  pnt_rotator #(
    .ROT_WIDTH (ROT_WIDTH),
    .TAG_WIDTH (33)
  ) u_rotator (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (rotate_valid),
    .in_angle  (rotate_angle),
    .in_tag    ({rotate_sym_last, rotate_re, rotate_im}),
    .out_valid (phasor_valid),
    .out_cos   (phasor_cos),
    .out_sin   (phasor_sin),
    .out_tag   (phasor_tag)
  );

  pnt_cmul #(
    .ROT_WIDTH (ROT_WIDTH),
    .TAG_WIDTH (1)
  ) u_cmul (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .enable    (enable),
    .in_valid  (phasor_valid),
    .in_re     (phasor_tag[31:16]),
    .in_im     (phasor_tag[15:0]),
    .in_cos    (phasor_cos),
    .in_sin    (phasor_sin),
    .in_tag    (phasor_tag[32]),
    .out_valid (product_valid),
    .out_re    (product_re),
    .out_im    (product_im),
    .out_tag   (product_sym_last)
  );

  // output
  pnt_out_stage u_out_stage (
    .clk            (clk),
    .rst_n          (reset_n),
    .tone_valid     (product_valid),
    .tone_re        (product_re),
    .tone_im        (product_im),
    .tone_sym_last  (product_sym_last),
    .enable         (enable),
    .first_tone     (out_first_tone),
    .slot_last      (out_symbol_slot_last),
    .release_symbol (out_release),
    .refused        (refused),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_tone       (out_tone),
    .out_sym_last   (out_sym_last),
    .out_slot_last  (out_slot_last)
  );

endmodule
