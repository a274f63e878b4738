// Self-checking top-level testbench for pnt_top

module pnt_top_tb;

  localparam int LAYERS = 8;
  localparam int SEGMENTS = 3;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_READY_STEPS = 64;
  localparam int CONFIG_TONE = 2047;
  localparam int LATENCY_LIMIT = 64;
  localparam real TONES_PER_CYCLE_GOAL = 7.95;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int POWER_UP_RESET_CYCLES = 16;
  localparam int STALL_CYCLES = 2000;
  localparam int PAUSE_QUIET_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 300;
  localparam int PROGRESS_TIMEOUT = 6000;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int ERROR_STOP_LIMIT = 200;

  // Scan shift after the run. The flush is longer than the longest chain that the flow
  // builds (about 1,350 flops in the top, 555 in a partition), and short enough that reset,
  // held through it, stays low for under half of the workload run.
  localparam int SCAN_HALF_PS = 2500;
  localparam int SCAN_QUIET_NS = 20;
  localparam int SCAN_FLUSH_CYCLES = 1536;
  localparam int SCAN_CHECK_CYCLES = 128;

  // Reset window, counted in edges that sample rst_n low, or high again after a reset.
  // The synchronizer output changes at the second edge and two reset registers follow,
  // so the top's registers are in reset from the fifth edge and the partitions' from the
  // sixth. det_ready is 0 after the fourth, so no beat moves from the fifth, and dec_valid
  // is 0 after the fifth. After release the partitions run from the sixth edge and both
  // ports stay closed four cycles more, so no beat moves before the eleventh.
  localparam int DET_CLOSED_FROM = 5;
  localparam int DEC_CLOSED_FROM = 6;
  localparam int CLOSED_UNTIL = 10;

  // Beat layout of the case files. Bit 50 of an input beat asks for a pause ahead of it.
  localparam logic [63:0] BEAT_FIELDS = 64'h0003_07FF_FFFF_FFFF;
  localparam int PAUSE_BIT = 50;
  localparam logic [63:0] EMPTY_ENTRY = '1;

  typedef enum int {
    PHASE_RANDOM,
    PHASE_RESET,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_SCAN
  } phase_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALL_THEN_RANDOM,
    READY_STALL_AT_SWITCH,
    READY_PATTERN
  } ready_mode_t;

  typedef enum int {
    PATTERN_HIGH,
    PATTERN_LOW,
    PATTERN_ALTERNATE,
    PATTERN_RANDOM
  } pattern_t;

  // Ports
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  logic [7:0] det_valid = '0;
  logic [7:0] det_ready;
  logic [127:0] det_re = '0;
  logic [127:0] det_im = '0;
  logic [87:0] det_tone = '0;
  logic [7:0] det_sym_last = '0;
  logic [7:0] det_slot_last = '0;

  logic [7:0] dec_valid;
  logic [7:0] dec_ready = '1;
  logic [127:0] dec_re;
  logic [127:0] dec_im;
  logic [87:0] dec_tone;
  logic [7:0] dec_sym_last;
  logic [7:0] dec_slot_last;

  pnt_top dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_re        (det_re),
    .det_im        (det_im),
    .det_tone      (det_tone),
    .det_sym_last  (det_sym_last),
    .det_slot_last (det_slot_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_re        (dec_re),
    .dec_im        (dec_im),
    .dec_tone      (dec_tone),
    .dec_sym_last  (dec_sym_last),
    .dec_slot_last (dec_slot_last)
  );

  // Clock
  // clk stops low for the scan phase, because test_mode selects one clock at a time.
  real period_ns = 0.8888;
  int period_ps = 889;
  bit clock_stopped = 1'b0;

  initial begin : clock_generator
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = !clock_stopped;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Run settings
  string test_list = "";
  string test_names [$];
  int test_index = 0;
  string test_name = "";
  string case_root = "tests/cases";
  string case_dir = "";
  int seed = 1;
  int gap_pct = 0;
  int ready_pct = 100;
  ready_mode_t ready_mode = READY_ALWAYS;
  bit check_latency = 1'b0;
  bit print_figures = 1'b0;
  bit reset_run = 1'b0;
  bit random_start = 1'b0;
  bit fixed_reset_point = 1'b0;
  bit show_latency = 1'b0;
  bit running = 1'b0;

  // Case data: segment s (1, mid, 2), layer l starts at (s * LAYERS + l) * MAX_BEATS
  logic [63:0] in_mem [0:SEGMENTS*LAYERS*MAX_BEATS-1];
  logic [63:0] out_mem [0:SEGMENTS*LAYERS*MAX_BEATS-1];
  logic [31:0] count_mem [0:16];
  int in_count [SEGMENTS][LAYERS];
  int out_count [SEGMENTS][LAYERS];

  // Tone count of the bank behind each input symbol of segment 1, 0 when it is dropped
  logic [15:0] tones_mem [0:MAX_SYMBOLS];

  // Decoder pattern of the run: steps started by layer 0 handshakes, and each layer's pattern
  logic [79:0] ready_mem [0:MAX_READY_STEPS];
  int ready_steps = 0;
  longint ready_step_edge [MAX_READY_STEPS];
  pattern_t pattern_mode [LAYERS];
  int pattern_high [LAYERS];
  int pattern_low [LAYERS];
  longint pattern_start [LAYERS];
  longint pattern_end [LAYERS];

  // Symbols of segment 1 and the input symbol behind each expected output symbol
  int in_symbol_first [LAYERS][MAX_SYMBOLS];
  int in_symbol_length [LAYERS][MAX_SYMBOLS];
  int in_symbols [LAYERS];
  int out_symbol_first [LAYERS][MAX_SYMBOLS];
  int out_symbol_length [LAYERS][MAX_SYMBOLS];
  int out_symbols [LAYERS];
  int symbol_map [LAYERS][MAX_SYMBOLS];
  logic [7:0] symbol_layers [MAX_SYMBOLS];
  bit alignment_ok = 1'b1;
  string alignment_error = "";

  // Latency bookkeeping
  longint first_tone_cycle_of [MAX_SYMBOLS];
  longint last_tone_cycle [LAYERS][MAX_SYMBOLS];
  longint first_out_cycle [MAX_SYMBOLS];
  logic [7:0] first_out_seen [MAX_SYMBOLS];
  int det_symbols_done [LAYERS];
  int dec_symbols_done [LAYERS];
  bit det_at_symbol_start [LAYERS];
  bit dec_at_symbol_start [LAYERS];
  longint last_ready_low_cycle = -1;
  int latency_worst = -1;
  int latency_worst_symbol = -1;
  int latency_best = 1 << 30;
  longint latency_sum = 0;
  int latency_measured = 0;
  int ready_measured = 0;
  int ready_worst = -1;

  // Throughput bookkeeping
  longint tone_handshakes = 0;
  longint first_tone_cycle = -1;
  longint last_tone_handshake_cycle = -1;

  // Run state
  longint cycle = 0;
  phase_t phase = PHASE_RESET;
  int segment = 0;
  int next_segment = 0;
  int reset_length = POWER_UP_RESET_CYCLES;
  int reset_edges = 0;
  int random_cycles = 0;
  int drain_edges = 0;
  int det_pointer [LAYERS];
  int dec_pointer [LAYERS];
  bit offering_case [LAYERS];
  bit holding [LAYERS];
  logic [63:0] held_beat [LAYERS];
  longint last_progress_cycle = 0;
  longint cycle_limit = 0;
  int error_count = 0;
  string first_error = "";

  // Reset pin history
  int low_run = 0;
  int high_run = 0;
  bit reset_taken = 1'b0;
  bit first_beat_seen = 1'b0;
  bit checks_on = 1'b0;

  // Mid-traffic reset of the reset runs
  logic [31:0] reset_point_mem [0:1];
  bit mid_reset_armed = 1'b0;
  int mid_reset_input_target = 0;
  int mid_reset_delay = 0;
  longint mid_reset_cycle = -1;

  // Pauses of the whole stream
  bit at_pause [LAYERS];
  int pause_released [LAYERS];
  int pause_beats [SEGMENTS];
  int pauses_done = 0;
  int quiet_cycles = 0;

  // Decoder stall
  int stall_layer = -1;
  int stall_trigger_beat = -1;
  longint stall_start_cycle = -1;
  longint stall_end_cycle = -1;
  bit stall_done = 1'b0;

  // Random numbers (xorshift32 with its own state, so that a run repeats from its seed)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic bit chance(int pct);
    return random_below(100) < pct;
  endfunction

  // Error reporting
  function automatic void report_error(string text);
    error_count = error_count + 1;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d error(s), first at: %s", error_count, first_error);
      $error("%0d error(s) in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string text);
    report_error(text);
    finish_run();
  endtask

  // Beat fields
  function automatic bit beat_is_config(logic [63:0] beat);
    return beat[42:32] == 11'(CONFIG_TONE);
  endfunction

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("re %0d im %0d tone %0d sym_last %0d slot_last %0d",
                     $signed(beat[31:16]), $signed(beat[15:0]), beat[42:32], beat[48], beat[49]);
  endfunction

  function automatic int base_of(int seg, int layer);
    return (seg * LAYERS + layer) * MAX_BEATS;
  endfunction

  function automatic string segment_name(int seg);
    case (seg)
      0: return "segment 1";
      1: return "mid segment";
      default: return "segment 2";
    endcase
  endfunction

  function automatic logic [63:0] dec_beat(int layer);
    return {14'd0, dec_slot_last[layer], dec_sym_last[layer], 5'd0, dec_tone[11*layer +: 11],
            dec_re[16*layer +: 16], dec_im[16*layer +: 16]};
  endfunction

  // Case loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // An entry of all ones marks a line that the file did not fill, so a file shorter
  // or longer than its count is caught.
  task automatic load_beats(string path, int base, int count, bit is_input);
    logic [63:0] entry;
    if (!file_exists(path)) begin
      abort_run($sformatf("case file %s is missing", path));
    end
    if (count < 0 || count > MAX_BEATS - 1) begin
      abort_run($sformatf("case file %s: count %0d is out of range", path, count));
    end
    for (int i = 0; i <= count; i++) begin
      if (is_input) begin
        in_mem[base + i] = EMPTY_ENTRY;
      end
      else begin
        out_mem[base + i] = EMPTY_ENTRY;
      end
    end
    if (is_input) begin
      $readmemh(path, in_mem, base);
    end
    else begin
      $readmemh(path, out_mem, base);
    end
    for (int i = 0; i < count; i++) begin
      entry = is_input ? in_mem[base + i] : out_mem[base + i];
      if (entry[63:51] != '0 || (entry[PAUSE_BIT] && !is_input) || entry[47:43] != '0) begin
        abort_run($sformatf("case file %s: line %0d is missing or malformed", path, i + 1));
      end
    end
    entry = is_input ? in_mem[base + count] : out_mem[base + count];
    if (entry !== EMPTY_ENTRY) begin
      abort_run($sformatf("case file %s holds more than the %0d lines that its count gives", path, count));
    end
  endtask

  // Every layer must carry the same number of pause beats, or the pause never ends
  task automatic count_pauses(int seg, string counts_name);
    int layer_pauses;
    pause_beats[seg] = 0;
    for (int l = 0; l < LAYERS; l++) begin
      layer_pauses = 0;
      for (int i = 0; i < in_count[seg][l]; i++) begin
        layer_pauses = layer_pauses + int'(in_mem[base_of(seg, l) + i][PAUSE_BIT]);
      end
      if (l > 0 && layer_pauses != pause_beats[seg]) begin
        abort_run($sformatf("case %s: layer %0d carries %0d pause beats, layer 0 %0d", counts_name, l, layer_pauses,
                            pause_beats[seg]));
      end
      pause_beats[seg] = layer_pauses;
    end
  endtask

  task automatic load_segment(int seg, string counts_name, string in_prefix, string out_prefix);
    string path;
    path = {case_dir, "/", counts_name};
    if (!file_exists(path)) begin
      abort_run($sformatf("case file %s is missing", path));
    end
    for (int i = 0; i < 17; i++) begin
      count_mem[i] = '1;
    end
    $readmemh(path, count_mem, 0);
    if (count_mem[15] === '1 || count_mem[16] !== '1) begin
      abort_run($sformatf("case file %s must hold 16 counts", path));
    end
    for (int l = 0; l < LAYERS; l++) begin
      in_count[seg][l] = int'(count_mem[l]);
      out_count[seg][l] = int'(count_mem[LAYERS + l]);
      load_beats($sformatf("%s/%s%0d.hex", case_dir, in_prefix, l), base_of(seg, l), in_count[seg][l], 1'b1);
      load_beats($sformatf("%s/%s%0d.hex", case_dir, out_prefix, l), base_of(seg, l), out_count[seg][l], 1'b0);
    end
    count_pauses(seg, counts_name);
  endtask

  // One line for every input symbol of segment 1, checked against the symbols found
  task automatic load_symbol_tones();
    string path;
    path = {case_dir, "/symbol_tones.hex"};
    if (!file_exists(path)) begin
      abort_run($sformatf("case file %s is missing", path));
    end
    for (int s = 0; s <= MAX_SYMBOLS; s++) begin
      tones_mem[s] = '1;
    end
    $readmemh(path, tones_mem, 0);
    for (int s = 0; s < in_symbols[0]; s++) begin
      if (tones_mem[s] === '1 || tones_mem[s] > 16'd1584) begin
        abort_run($sformatf("case file %s: line %0d is missing or malformed", path, s + 1));
      end
    end
    if (tones_mem[in_symbols[0]] !== '1) begin
      abort_run($sformatf("case file %s holds more lines than the %0d input symbols", path, in_symbols[0]));
    end
  endtask

  // ready.hex, one step a line: [19:0] layer 0 beat, [31:20] edges from its handshake to the
  // first edge of the step, [39:32] layers, [43:40] pattern, [51:44] edges high or percent
  // ready, [59:52] edges low, [79:60] edges until the layers return to high (0 for never)
  task automatic load_ready_pattern();
    string path;
    logic [79:0] entry;
    path = {case_dir, "/ready.hex"};
    ready_steps = 0;
    for (int l = 0; l < LAYERS; l++) begin
      pattern_mode[l] = PATTERN_HIGH;
      pattern_high[l] = 1;
      pattern_low[l] = 0;
      pattern_start[l] = 0;
      pattern_end[l] = -1;
    end
    if (ready_mode != READY_PATTERN) begin
      if (file_exists(path)) begin
        abort_run($sformatf("case file %s is present, but run %s does not apply a decoder pattern", path, test_name));
      end
      return;
    end
    if (!file_exists(path)) begin
      abort_run($sformatf("case file %s is missing", path));
    end
    for (int i = 0; i <= MAX_READY_STEPS; i++) begin
      ready_mem[i] = '1;
    end
    $readmemh(path, ready_mem, 0);
    while (ready_steps < MAX_READY_STEPS && ready_mem[ready_steps] !== '1) begin
      entry = ready_mem[ready_steps];
      if ($isunknown(entry) || entry[31:20] == '0 || entry[39:32] == '0 || entry[43:40] > 4'd3
          || int'(entry[19:0]) >= in_count[0][0]) begin
        abort_run($sformatf("case file %s: line %0d is malformed", path, ready_steps + 1));
      end
      if (entry[43:40] == 4'd2 && (entry[51:44] == '0 || entry[59:52] == '0)) begin
        abort_run($sformatf("case file %s: line %0d alternates without high and low edges", path, ready_steps + 1));
      end
      ready_step_edge[ready_steps] = -1;
      ready_steps = ready_steps + 1;
    end
    if (ready_steps == 0 || ready_mem[ready_steps] !== '1) begin
      abort_run($sformatf("case file %s must hold 1 to %0d steps", path, MAX_READY_STEPS));
    end
  endtask

  // reset_point.hex, one line: [19:0] layer 0 beat of the mid segment, [31:20] edges from its
  // handshake to the first edge that samples rst_n low. Without it the reset run draws the point.
  task automatic load_reset_point();
    string path;
    path = {case_dir, "/reset_point.hex"};
    if (!fixed_reset_point) begin
      if (file_exists(path)) begin
        abort_run($sformatf("case file %s is present, but run %s does not take a fixed reset point", path, test_name));
      end
      if (reset_run) begin
        mid_reset_input_target = (in_count[1][0] * (20 + random_below(51))) / 100;
        mid_reset_delay = random_below(40);
      end
      return;
    end
    if (!file_exists(path)) begin
      abort_run($sformatf("case file %s is missing", path));
    end
    reset_point_mem[0] = '1;
    reset_point_mem[1] = '1;
    $readmemh(path, reset_point_mem, 0);
    if ($isunknown(reset_point_mem[0]) || reset_point_mem[1] !== '1 || reset_point_mem[0][31:20] == '0
        || int'(reset_point_mem[0][19:0]) >= in_count[1][0]) begin
      abort_run($sformatf("case file %s must hold one reset point within the mid segment", path));
    end
    mid_reset_input_target = int'(reset_point_mem[0][19:0]) + 1;
    mid_reset_delay = int'(reset_point_mem[0][31:20]) - 1;
  endtask

  // Symbol alignment. Expected outputs keep each symbol's tone indices and flags, and a
  // derotated symbol differs from its input by a phase that is linear in the tone index.
  // The input symbol behind each output symbol is therefore the next one of the same
  // shape whose tone-to-tone phase step is coherent. Dropped symbols are skipped this way.
  function automatic int next_tone_beat(int base, int index, int limit);
    while (index < limit && beat_is_config(in_mem[base + index])) begin
      index = index + 1;
    end
    return index;
  endfunction

  task automatic split_symbols(int layer);
    int base;
    int first;
    int length;
    logic [63:0] beat;
    base = base_of(0, layer);
    in_symbols[layer] = 0;
    length = 0;
    first = 0;
    for (int i = 0; i < in_count[0][layer]; i++) begin
      beat = in_mem[base + i];
      if (beat_is_config(beat)) begin
        continue;
      end
      if (length == 0) begin
        first = i;
      end
      length = length + 1;
      if (beat[48]) begin
        if (in_symbols[layer] >= MAX_SYMBOLS) begin
          abort_run($sformatf("layer %0d has more than %0d input symbols", layer, MAX_SYMBOLS));
        end
        in_symbol_first[layer][in_symbols[layer]] = first;
        in_symbol_length[layer][in_symbols[layer]] = length;
        in_symbols[layer] = in_symbols[layer] + 1;
        length = 0;
      end
    end
    out_symbols[layer] = 0;
    length = 0;
    for (int i = 0; i < out_count[0][layer]; i++) begin
      beat = out_mem[base + i];
      if (length == 0) begin
        first = i;
      end
      length = length + 1;
      if (beat[48]) begin
        if (out_symbols[layer] >= MAX_SYMBOLS) begin
          abort_run($sformatf("layer %0d has more than %0d output symbols", layer, MAX_SYMBOLS));
        end
        out_symbol_first[layer][out_symbols[layer]] = first;
        out_symbol_length[layer][out_symbols[layer]] = length;
        out_symbols[layer] = out_symbols[layer] + 1;
        length = 0;
      end
    end
  endtask

  function automatic bit symbols_agree(int layer, int in_symbol, int out_symbol);
    int base;
    int in_index;
    int out_index;
    int length;
    logic [63:0] in_beat;
    logic [63:0] out_beat;
    real x_re;
    real x_im;
    real y_re;
    real y_im;
    real z_re;
    real z_im;
    real w_re;
    real w_im;
    real last_re;
    real last_im;
    real sum_re;
    real sum_im;
    real sum_abs;
    real in_power;
    real out_power;
    real coherence;
    real ratio;
    bit have_last;
    base = base_of(0, layer);
    length = out_symbol_length[layer][out_symbol];
    if (in_symbol_length[layer][in_symbol] != length) begin
      return 1'b0;
    end
    in_index = in_symbol_first[layer][in_symbol];
    out_index = out_symbol_first[layer][out_symbol];
    sum_re = 0.0;
    sum_im = 0.0;
    sum_abs = 0.0;
    in_power = 0.0;
    out_power = 0.0;
    last_re = 0.0;
    last_im = 0.0;
    have_last = 1'b0;
    for (int k = 0; k < length; k++) begin
      in_index = next_tone_beat(base, in_index, in_count[0][layer]);
      in_beat = in_mem[base + in_index];
      out_beat = out_mem[base + out_index + k];
      if (in_beat[49:32] != out_beat[49:32]) begin
        return 1'b0;
      end
      in_index = in_index + 1;
      if (k >= 64) begin
        continue;
      end

      // A derotated tone that saturated is no longer a rotation of its input, so it is left out
      if (out_beat[31:16] == 16'h8000 || out_beat[31:16] == 16'h7fff || out_beat[15:0] == 16'h8000
          || out_beat[15:0] == 16'h7fff) begin
        have_last = 1'b0;
        continue;
      end

      // tone-to-tone rotation, weighted by tone power
      x_re = real'($signed(in_beat[31:16]));
      x_im = real'($signed(in_beat[15:0]));
      y_re = real'($signed(out_beat[31:16]));
      y_im = real'($signed(out_beat[15:0]));
      z_re = y_re * x_re + y_im * x_im;
      z_im = y_im * x_re - y_re * x_im;
      if (have_last) begin
        w_re = z_re * last_re + z_im * last_im;
        w_im = z_im * last_re - z_re * last_im;
        sum_re = sum_re + w_re;
        sum_im = sum_im + w_im;
        sum_abs = sum_abs + $sqrt(w_re * w_re + w_im * w_im);
      end
      have_last = 1'b1;
      last_re = z_re;
      last_im = z_im;
      in_power = in_power + x_re * x_re + x_im * x_im;
      out_power = out_power + y_re * y_re + y_im * y_im;
    end

    // Tones too small to carry a phase leave only the shape to go by
    if (in_power < 1.0e4 || sum_abs == 0.0) begin
      return 1'b1;
    end
    coherence = $sqrt(sum_re * sum_re + sum_im * sum_im) / sum_abs;
    ratio = out_power / in_power;
    return coherence > 0.8 && ratio > 0.8 && ratio < 1.25;
  endfunction

  task automatic align_symbols();
    int next_in;
    int found;
    alignment_ok = 1'b1;
    alignment_error = "";
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      symbol_layers[s] = '0;
      first_out_seen[s] = '0;
      first_out_cycle[s] = -1;
      first_tone_cycle_of[s] = -1;
    end
    for (int l = 0; l < LAYERS; l++) begin
      for (int s = 0; s < MAX_SYMBOLS; s++) begin
        last_tone_cycle[l][s] = -1;
        symbol_map[l][s] = -1;
      end
      split_symbols(l);
      next_in = 0;
      for (int o = 0; o < out_symbols[l]; o++) begin
        found = -1;
        for (int s = next_in; s < in_symbols[l]; s++) begin
          if (symbols_agree(l, s, o)) begin
            found = s;
            break;
          end
        end
        if (found < 0) begin
          alignment_ok = 1'b0;
          alignment_error = $sformatf("layer %0d: expected output symbol %0d matches no input symbol", l, o);
          break;
        end
        symbol_map[l][o] = found;
        symbol_layers[found][l] = 1'b1;
        next_in = found + 1;
      end
    end
  endtask

  // Stall point of the bank switch run: the slot end just ahead of the last
  // configuration packet on layer 0, where a new bank takes force. The stalled layer
  // is one that the new bank switches off, so that it still holds symbols of the old
  // bank while the others go on, else any layer active on both sides.
  task automatic choose_switch_stall();
    int base;
    int last_packet;
    int symbol;
    int switch_symbol;
    int candidates;
    logic [63:0] beat;
    base = base_of(0, 0);
    last_packet = -1;
    for (int i = 1; i < in_count[0][0]; i++) begin
      if (beat_is_config(in_mem[base + i]) && !beat_is_config(in_mem[base + i - 1])) begin
        last_packet = i;
      end
    end
    symbol = -1;
    switch_symbol = -1;
    for (int i = 0; i < last_packet; i++) begin
      beat = in_mem[base + i];
      if (!beat_is_config(beat) && beat[48]) begin
        symbol = symbol + 1;
        if (beat[49]) begin
          stall_trigger_beat = i;
          switch_symbol = symbol;
        end
      end
    end
    if (stall_trigger_beat < 0) begin
      abort_run("case: no slot end lies ahead of the last configuration packet on layer 0");
    end
    symbol = switch_symbol;
    if (!alignment_ok) begin
      abort_run($sformatf("case: %s, so the stall layer cannot be chosen", alignment_error));
    end
    for (int l = 0; l < LAYERS; l++) begin
      if (symbol_layers[symbol][l] && !symbol_layers[symbol + 1][l]) begin
        stall_layer = l;
        break;
      end
    end
    if (stall_layer < 0) begin
      candidates = 0;
      for (int l = 0; l < LAYERS; l++) begin
        if (symbol_layers[symbol][l] && symbol_layers[symbol + 1][l]) begin
          candidates = candidates + 1;
        end
      end
      if (candidates == 0) begin
        abort_run("case: no layer is active on both sides of the switch");
      end
      candidates = random_below(candidates);
      for (int l = 0; l < LAYERS; l++) begin
        if (symbol_layers[symbol][l] && symbol_layers[symbol + 1][l]) begin
          if (candidates == 0) begin
            stall_layer = l;
            break;
          end
          candidates = candidates - 1;
        end
      end
    end
    $display("stall of layer %0d planned at layer 0 beat %0d, the end of input symbol %0d", stall_layer,
             stall_trigger_beat, symbol);
  endtask

  function automatic int pick_layer_with_output();
    int start;
    int layer;
    start = random_below(LAYERS);
    for (int i = 0; i < LAYERS; i++) begin
      layer = (start + i) % LAYERS;
      if (out_count[0][layer] > 0) begin
        return layer;
      end
    end
    return -1;
  endfunction

  // Run profiles
  task automatic choose_profile();
    gap_pct = 0;
    ready_pct = 100;
    ready_mode = READY_ALWAYS;
    check_latency = 1'b0;
    print_figures = 1'b0;
    reset_run = 1'b0;
    random_start = 1'b0;
    fixed_reset_point = 1'b0;
    if (test_name == "workload") begin
      check_latency = 1'b1;
      print_figures = 1'b1;
    end
    else if (test_name == "long_short") begin
      check_latency = 1'b1;
    end
    else if (test_name == "bank_switch") begin
      ready_mode = READY_STALL_AT_SWITCH;
    end
    else if (test_name == "wrap180") begin
      gap_pct = 5;
      ready_mode = READY_RANDOM;
      ready_pct = 85;
    end
    else if (test_name == "stall") begin
      ready_mode = READY_STALL_THEN_RANDOM;
      ready_pct = 50;
    end
    else if (test_name == "reset") begin
      gap_pct = 10;
      ready_mode = READY_RANDOM;
      ready_pct = 75;
      reset_run = 1'b1;
      random_start = 1'b1;
    end
    else if (test_name == "reset_residue" || test_name == "reset_slope") begin
      reset_run = 1'b1;
      fixed_reset_point = 1'b1;
    end
    else if (test_name == "cfg_errors") begin
      gap_pct = 10;
      ready_mode = READY_RANDOM;
      ready_pct = 80;
    end
    else if (test_name == "mask_stall" || test_name == "ready_toggle" || test_name == "slope_backlog") begin
      ready_mode = READY_PATTERN;
    end
    else if (test_name != "dense" && test_name != "rotate" && test_name != "strip_corner" && test_name != "phase180"
             && test_name != "phase180_idle" && test_name != "short_first"
             && test_name != "phase_steps" && test_name != "wide_slope" && test_name != "two_pilot_slope"
             && test_name != "far_pilot" && test_name != "idle_return" && test_name != "idle_slope"
             && test_name != "far_pilots" && test_name != "pause_step") begin
      abort_run($sformatf("unknown run '%s'", test_name));
    end
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
  endtask

  // Detector drivers
  task automatic offer_beat(int layer, logic [63:0] beat);
    offering_case[layer] = 1'b1;
    det_valid[layer] <= 1'b1;
    det_im[16*layer +: 16] <= beat[15:0];
    det_re[16*layer +: 16] <= beat[31:16];
    det_tone[11*layer +: 11] <= beat[42:32];
    det_sym_last[layer] <= beat[48];
    det_slot_last[layer] <= beat[49];
  endtask

  // Idle lanes carry random data, so that a beat taken without valid shows up
  task automatic offer_noise(int layer, bit valid);
    logic [63:0] noise;
    noise = {next_random(), next_random()};
    offering_case[layer] = 1'b0;
    det_valid[layer] <= valid;
    det_im[16*layer +: 16] <= noise[15:0];
    det_re[16*layer +: 16] <= noise[31:16];
    det_tone[11*layer +: 11] <= noise[42:32];
    det_sym_last[layer] <= noise[48];
    det_slot_last[layer] <= noise[49];
  endtask

  // A layer whose next beat carries the pause flag is held until the pause ends
  function automatic bit pause_due(int layer);
    return det_pointer[layer] < in_count[segment][layer] && pause_released[layer] != det_pointer[layer]
           && in_mem[base_of(segment, layer) + det_pointer[layer]][PAUSE_BIT];
  endfunction

  task automatic drive_detector(int layer, bit accepted);
    if (det_valid[layer] && !accepted) begin
      return;
    end
    at_pause[layer] = pause_due(layer);
    if (det_pointer[layer] < in_count[segment][layer] && !at_pause[layer] && !chance(gap_pct)) begin
      offer_beat(layer, in_mem[base_of(segment, layer) + det_pointer[layer]]);
    end
    else begin
      offer_noise(layer, 1'b0);
    end
  endtask

  // Once every layer waits at its pause beat and every decoder port has been quiet for
  // PAUSE_QUIET_CYCLES, no tone has entered a pilot path for well over the 1,024 cycles of a pause.
  task automatic end_pause();
    for (int l = 0; l < LAYERS; l++) begin
      if (!at_pause[l]) begin
        quiet_cycles = 0;
        return;
      end
    end
    quiet_cycles = dec_valid == '0 ? quiet_cycles + 1 : 0;
    if (quiet_cycles < PAUSE_QUIET_CYCLES) begin
      return;
    end
    for (int l = 0; l < LAYERS; l++) begin
      pause_released[l] = det_pointer[l];
      at_pause[l] = 1'b0;
    end
    quiet_cycles = 0;
    pauses_done = pauses_done + 1;
    last_progress_cycle = cycle;
    $display("cycle %0d: pause %0d of %s ends after %0d cycles without dec_valid:%s", cycle, pauses_done,
             segment_name(segment), PAUSE_QUIET_CYCLES, progress_text());
  endtask

  // Decoder drivers
  task automatic start_ready_steps(longint sample);
    logic [79:0] entry;
    for (int i = 0; i < ready_steps; i++) begin
      if (ready_step_edge[i] == sample) begin
        entry = ready_mem[i];
        for (int l = 0; l < LAYERS; l++) begin
          if (entry[32 + l]) begin
            pattern_mode[l] = pattern_t'(entry[43:40]);
            pattern_high[l] = int'(entry[51:44]);
            pattern_low[l] = int'(entry[59:52]);
            pattern_start[l] = sample;
            pattern_end[l] = entry[79:60] == '0 ? -1 : sample + longint'(entry[79:60]);
          end
        end
      end
    end
  endtask

  function automatic bit pattern_ready(int layer, longint sample);
    if (pattern_end[layer] >= 0 && sample >= pattern_end[layer]) begin
      return 1'b1;
    end
    case (pattern_mode[layer])
      PATTERN_LOW: return 1'b0;
      PATTERN_ALTERNATE: return (sample - pattern_start[layer]) % longint'(pattern_high[layer] + pattern_low[layer])
                                < longint'(pattern_high[layer]);
      PATTERN_RANDOM: return chance(pattern_high[layer]);
      default: return 1'b1;
    endcase
  endfunction

  // dec_ready driven now is sampled at the next edge
  task automatic drive_decoders();
    logic [7:0] ready;
    if (ready_mode == READY_PATTERN) begin
      start_ready_steps(cycle + 1);
    end
    for (int l = 0; l < LAYERS; l++) begin
      case (ready_mode)
        READY_RANDOM: ready[l] = chance(ready_pct);
        READY_STALL_THEN_RANDOM: ready[l] = stall_done ? chance(ready_pct) : 1'b1;
        READY_PATTERN: ready[l] = pattern_ready(l, cycle + 1);
        default: ready[l] = 1'b1;
      endcase
    end
    if (stall_start_cycle >= 0 && !stall_done) begin
      ready[stall_layer] = 1'b0;
    end
    if (phase == PHASE_RANDOM) begin
      ready = 8'(next_random());
    end
    if (phase == PHASE_DRAIN) begin
      ready = '1;
    end
    dec_ready <= ready;
  endtask

  // Segment start: every layer offers its first beat at once, which after a reset is
  // the first cycle in which rst_n is high
  task automatic start_segment(int seg);
    segment = seg;
    for (int l = 0; l < LAYERS; l++) begin
      det_pointer[l] = 0;
      dec_pointer[l] = 0;
      det_at_symbol_start[l] = 1'b1;
      dec_at_symbol_start[l] = 1'b1;
      det_symbols_done[l] = 0;
      dec_symbols_done[l] = 0;
      pause_released[l] = -1;
      at_pause[l] = pause_due(l);
      if (in_count[seg][l] > 0 && !at_pause[l]) begin
        offer_beat(l, in_mem[base_of(seg, l)]);
      end
      else begin
        offer_noise(l, 1'b0);
      end
    end
    last_progress_cycle = cycle;
    $display("cycle %0d: %s starts", cycle, segment_name(seg));
  endtask

  // Detector side
  task automatic take_detector_beat(int layer);
    logic [63:0] beat;
    if (!offering_case[layer] || det_pointer[layer] >= in_count[segment][layer]) begin
      return;
    end
    beat = in_mem[base_of(segment, layer) + det_pointer[layer]];
    if (layer == 0 && segment == 0) begin
      for (int i = 0; i < ready_steps; i++) begin
        if (int'(ready_mem[i][19:0]) == det_pointer[0]) begin
          ready_step_edge[i] = cycle + longint'(ready_mem[i][31:20]);
        end
      end
    end
    det_pointer[layer] = det_pointer[layer] + 1;
    last_progress_cycle = cycle;
    if (beat_is_config(beat) || segment != 0) begin
      return;
    end
    if (det_at_symbol_start[layer] && det_symbols_done[layer] < MAX_SYMBOLS) begin
      if (first_tone_cycle_of[det_symbols_done[layer]] < 0) begin
        first_tone_cycle_of[det_symbols_done[layer]] = cycle;
      end
    end
    det_at_symbol_start[layer] = beat[48];
    tone_handshakes = tone_handshakes + 1;
    if (first_tone_cycle < 0) begin
      first_tone_cycle = cycle;
    end
    last_tone_handshake_cycle = cycle;
    if (beat[48]) begin
      if (det_symbols_done[layer] < MAX_SYMBOLS) begin
        last_tone_cycle[layer][det_symbols_done[layer]] = cycle;
      end
      det_symbols_done[layer] = det_symbols_done[layer] + 1;
    end
  endtask

  // Loop latency of one symbol, once every layer that carries it has sent its first tone.
  // The limit holds for every symbol in the runs that check latency, and in every run for a
  // symbol of its bank's tone count with every dec_ready high from its first det_ handshake.
  task automatic note_first_tone(int layer);
    int symbol;
    longint entered;
    int latency;
    bit bound;
    string text;
    symbol = symbol_map[layer][dec_symbols_done[layer]];
    if (symbol < 0) begin
      return;
    end
    first_out_seen[symbol][layer] = 1'b1;
    if (cycle > first_out_cycle[symbol]) begin
      first_out_cycle[symbol] = cycle;
    end
    if (first_out_seen[symbol] != symbol_layers[symbol]) begin
      return;
    end
    entered = -1;
    for (int l = 0; l < LAYERS; l++) begin
      if (symbol_layers[symbol][l]) begin
        if (last_tone_cycle[l][symbol] < 0) begin
          report_error($sformatf("input symbol %0d left layer %0d before its last tone was taken", symbol, layer));
          return;
        end
        if (last_tone_cycle[l][symbol] > entered) begin
          entered = last_tone_cycle[l][symbol];
        end
      end
    end
    latency = int'(first_out_cycle[symbol] - entered);
    latency_measured = latency_measured + 1;
    latency_sum = latency_sum + longint'(latency);
    if (latency < latency_best) begin
      latency_best = latency;
    end
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_worst_symbol = symbol;
    end
    if (show_latency) begin
      $display("cycle %0d: input symbol %0d (%0d tones): loop latency %0d", cycle, symbol,
               in_symbol_length[0][symbol], latency);
    end
    bound = int'(tones_mem[symbol]) == in_symbol_length[0][symbol] && first_tone_cycle_of[symbol] >= 0
            && last_ready_low_cycle < first_tone_cycle_of[symbol];
    if (bound) begin
      ready_measured = ready_measured + 1;
      if (latency > ready_worst) begin
        ready_worst = latency;
      end
    end
    if (latency > LATENCY_LIMIT && check_latency) begin
      report_error($sformatf("input symbol %0d (%0d tones, layers %b): loop latency %0d cycles, limit %0d",
                             symbol, in_symbol_length[0][symbol], symbol_layers[symbol], latency, LATENCY_LIMIT));
    end
    else if (latency > LATENCY_LIMIT && bound) begin
      text = $sformatf("input symbol %0d (%0d tones, layers %b): loop latency %0d cycles", symbol,
                       in_symbol_length[0][symbol], symbol_layers[symbol], latency);
      report_error({text, $sformatf(" with every dec_ready high since cycle %0d, limit %0d", first_tone_cycle_of[symbol],
                                    LATENCY_LIMIT)});
    end
  endtask

  // Decoder side: scoreboard
  task automatic take_decoder_beat(int layer);
    logic [63:0] expected;
    logic [63:0] got;
    got = dec_beat(layer);
    if (dec_pointer[layer] >= out_count[segment][layer]) begin
      report_error($sformatf("layer %0d sent a beat beyond the %0d expected in %s: %s",
                             layer, out_count[segment][layer], segment_name(segment), beat_text(got)));
      return;
    end
    expected = out_mem[base_of(segment, layer) + dec_pointer[layer]];
    if ((got & BEAT_FIELDS) !== (expected & BEAT_FIELDS)) begin
      report_error($sformatf("layer %0d %s beat %0d: expected %s, got %s",
                             layer, segment_name(segment), dec_pointer[layer], beat_text(expected), beat_text(got)));
    end
    if (segment == 0 && alignment_ok && dec_at_symbol_start[layer]) begin
      note_first_tone(layer);
    end
    dec_at_symbol_start[layer] = expected[48];
    if (expected[48]) begin
      dec_symbols_done[layer] = dec_symbols_done[layer] + 1;
    end
    dec_pointer[layer] = dec_pointer[layer] + 1;
    last_progress_cycle = cycle;
  endtask

  function automatic bit segment_complete();
    for (int l = 0; l < LAYERS; l++) begin
      if (det_pointer[l] < in_count[segment][l] || dec_pointer[l] < out_count[segment][l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string progress_text();
    string text;
    text = "";
    for (int l = 0; l < LAYERS; l++) begin
      text = {text, $sformatf(" L%0d in %0d/%0d out %0d/%0d", l, det_pointer[l], in_count[segment][l],
                              dec_pointer[l], out_count[segment][l])};
    end
    return text;
  endfunction

  // Figures and summary of one run
  task automatic close_case();
    real tones_per_cycle;
    if (alignment_ok && latency_measured > 0) begin
      $display("loop latency over %0d symbols: best %0d, mean %0.1f, worst %0d (input symbol %0d), limit %0d",
               latency_measured, latency_best, real'(latency_sum) / real'(latency_measured),
               latency_worst, latency_worst_symbol, LATENCY_LIMIT);
      $display("loop latency with every dec_ready high from the first tone: %0d symbols of their bank's length, worst %0d",
               ready_measured, ready_worst);
    end
    if (check_latency && alignment_ok && latency_measured == 0) begin
      report_error("no symbol latency was measured");
    end
    if ((ready_mode == READY_ALWAYS || ready_mode == READY_PATTERN) && alignment_ok && ready_measured == 0) begin
      report_error("no symbol was measured with every dec_ready high from its first tone");
    end
    if (print_figures) begin
      tones_per_cycle = 0.0;
      if (last_tone_handshake_cycle > first_tone_cycle && first_tone_cycle >= 0) begin
        tones_per_cycle = real'(tone_handshakes) / real'(last_tone_handshake_cycle - first_tone_cycle + 1);
      end
      $display("tones taken %0d in cycles %0d to %0d", tone_handshakes, first_tone_cycle, last_tone_handshake_cycle);
      $display("FIGURE tones_per_cycle %0.3f", tones_per_cycle);
      if (latency_measured > 0) begin
        $display("FIGURE loop_latency_cycles %0d", latency_worst);
      end
      if (tones_per_cycle < TONES_PER_CYCLE_GOAL) begin
        report_error($sformatf("throughput %0.3f tones a cycle is below %0.2f", tones_per_cycle, TONES_PER_CYCLE_GOAL));
      end
    end
  endtask

  task automatic close_run();
    $display("cycles %0d", cycle);
    finish_run();
  endtask

  // One clock edge: check what the edge saw, then drive the next cycle
  task automatic step();
    bit det_window;
    bit dec_window;
    string reset_text;
    bit excused;
    bit started;
    bit accepted [LAYERS];
    logic [63:0] beat;
    bit start_stall;
    cycle = cycle + 1;
    started = 1'b0;

    // Reset window at the pin
    if (!rst_n) begin
      low_run = low_run + 1;
      high_run = 0;
      first_beat_seen = 1'b0;
      if (low_run >= DET_CLOSED_FROM) begin
        reset_taken = 1'b1;
      end
      if (low_run >= DEC_CLOSED_FROM) begin
        checks_on = 1'b1;
      end
    end
    else begin
      low_run = 0;
      high_run = high_run + 1;
    end
    det_window = (!rst_n && low_run >= DET_CLOSED_FROM) || (rst_n && reset_taken && high_run <= CLOSED_UNTIL);
    dec_window = (!rst_n && low_run >= DEC_CLOSED_FROM) || (rst_n && reset_taken && high_run <= CLOSED_UNTIL);
    reset_text = "into reset";
    if (rst_n) begin
      reset_text = "after the release of reset";
    end

    // Protocol
    excused = !checks_on || !rst_n || det_window;
    assert (!det_window || det_ready == '0)
      else report_error($sformatf("det_ready %b at edge %0d %s", det_ready, rst_n ? high_run : low_run, reset_text));
    assert (!dec_window || dec_valid == '0)
      else report_error($sformatf("dec_valid %b at edge %0d %s", dec_valid, rst_n ? high_run : low_run, reset_text));
    assert (!checks_on || (^{det_ready, dec_valid, scan_out}) !== 1'bx)
      else report_error($sformatf("unknown control output: det_ready %b dec_valid %b scan_out %h", det_ready, dec_valid,
                                  scan_out));
    for (int l = 0; l < LAYERS; l++) begin
      beat = dec_beat(l);
      if (holding[l] && !excused) begin
        assert (dec_valid[l] === 1'b1)
          else report_error($sformatf("layer %0d dropped dec_valid before the decoder took the beat", l));
        assert (beat === held_beat[l])
          else report_error($sformatf("layer %0d changed its decoder beat while dec_ready was low: %s, then %s",
                                      l, beat_text(held_beat[l]), beat_text(beat)));
      end
      holding[l] = !excused && dec_valid[l] === 1'b1 && dec_ready[l] === 1'b0;
      held_beat[l] = beat;
    end

    // Handshakes
    if (phase == PHASE_RUN && segment == 0 && dec_ready !== '1) begin
      last_ready_low_cycle = cycle;
    end
    for (int l = 0; l < LAYERS; l++) begin
      accepted[l] = det_valid[l] && det_ready[l];
      if (accepted[l]) begin
        if (det_window) begin
          report_error($sformatf("layer %0d took a detector beat at edge %0d %s", l, rst_n ? high_run : low_run,
                                 reset_text));
        end
        take_detector_beat(l);
        if (rst_n && reset_taken && !first_beat_seen) begin
          first_beat_seen = 1'b1;
          $display("cycle %0d: first detector beat after reset taken at edge %0d after release", cycle, high_run);
        end
      end
      if (phase != PHASE_RANDOM && checks_on) begin
        if (dec_valid[l] && dec_ready[l]) begin
          take_decoder_beat(l);
        end
        else if (dec_valid[l] === 1'b1 && dec_pointer[l] >= out_count[segment][l] && !dec_window) begin
          report_error($sformatf("layer %0d raised dec_valid beyond its %0d expected beats in %s", l,
                                 out_count[segment][l], segment_name(segment)));
        end
      end
    end

    // Run sequence
    case (phase)
      PHASE_RANDOM: begin
        random_cycles = random_cycles - 1;
        if (random_cycles <= 0) begin
          rst_n <= 1'b0;
          phase = PHASE_RESET;
          reset_length = RESET_MIN_CYCLES;
          reset_edges = 0;
          next_segment = 0;
          $display("cycle %0d: reset asserted for %0d cycles from a random state", cycle, reset_length);
        end
      end
      PHASE_RESET: begin
        if (!rst_n) begin
          reset_edges = reset_edges + 1;
        end
        if (reset_edges == reset_length) begin
          rst_n <= 1'b1;
          phase = PHASE_RUN;
          start_segment(next_segment);
          started = 1'b1;
        end
      end
      PHASE_RUN: begin
        if (segment == 1) begin
          if (!mid_reset_armed && det_pointer[0] >= mid_reset_input_target) begin
            mid_reset_armed = 1'b1;
          end
          if (segment_complete()) begin
            report_error("the mid segment ran out before the reset point");
            mid_reset_armed = 1'b1;
            mid_reset_delay = 0;
          end
          if (mid_reset_armed && mid_reset_delay > 0) begin
            mid_reset_delay = mid_reset_delay - 1;
          end
          else if (mid_reset_armed) begin
            rst_n <= 1'b0;
            phase = PHASE_RESET;
            reset_length = RESET_MIN_CYCLES;
            reset_edges = 0;
            next_segment = 2;
            mid_reset_cycle = cycle;
            $display("cycle %0d: reset asserted for %0d cycles in mid-traffic:%s", cycle, reset_length, progress_text());
          end
        end
        else if (segment_complete()) begin
          $display("cycle %0d: every beat of %s exchanged", cycle, segment_name(segment));
          if (reset_run && segment == 0) begin
            start_segment(1);
            started = 1'b1;
          end
          else begin
            phase = PHASE_DRAIN;
            drain_edges = 0;
          end
        end
      end
      PHASE_DRAIN: begin
        drain_edges = drain_edges + 1;
        if (drain_edges >= DRAIN_CYCLES) begin
          close_case();
          if (test_index + 1 < test_names.size()) begin
            test_index = test_index + 1;
            test_name = test_names[test_index];
            prepare_case();
            rst_n <= 1'b0;
            phase = PHASE_RESET;
            reset_length = POWER_UP_RESET_CYCLES;
            reset_edges = 0;
            next_segment = 0;
          end
          else begin
            phase = PHASE_SCAN;
          end
        end
      end
      default: begin
      end
    endcase

    // Decoder stall
    if (phase == PHASE_RUN && stall_start_cycle < 0 && stall_layer >= 0) begin
      start_stall = 1'b0;
      if (ready_mode == READY_STALL_AT_SWITCH && det_pointer[0] > stall_trigger_beat) begin
        start_stall = 1'b1;
      end
      if (ready_mode == READY_STALL_THEN_RANDOM && dec_pointer[stall_layer] >= out_count[0][stall_layer] / 4) begin
        start_stall = 1'b1;
      end
      if (start_stall) begin
        stall_start_cycle = cycle;
        stall_end_cycle = cycle + longint'(STALL_CYCLES);
        $display("cycle %0d: dec_ready of layer %0d held low for %0d cycles:%s", cycle, stall_layer, STALL_CYCLES,
                 progress_text());
      end
    end
    if (stall_start_cycle >= 0 && !stall_done && cycle >= stall_end_cycle) begin
      stall_done = 1'b1;
      last_progress_cycle = cycle;
    end

    // Pause
    if (phase == PHASE_RUN && !started) begin
      end_pause();
    end

    // Next inputs. The reset from a random state keeps random inputs on, and the
    // mid-traffic reset keeps offering the interrupted stream.
    if (phase == PHASE_RANDOM || (phase == PHASE_RESET && random_start && next_segment == 0)) begin
      for (int l = 0; l < LAYERS; l++) begin
        offer_noise(l, next_random() >= 32'h8000_0000);
      end
    end
    else if (phase == PHASE_RUN || (phase == PHASE_RESET && next_segment == 2)) begin
      for (int l = 0; l < LAYERS && !started; l++) begin
        drive_detector(l, accepted[l]);
      end
    end
    else begin
      for (int l = 0; l < LAYERS; l++) begin
        offer_noise(l, 1'b0);
      end
    end
    drive_decoders();

    // Watchdogs
    if (phase != PHASE_RANDOM && cycle - last_progress_cycle > longint'(PROGRESS_TIMEOUT)) begin
      abort_run($sformatf("no handshake for %0d cycles:%s", PROGRESS_TIMEOUT, progress_text()));
    end
    if (cycle > cycle_limit) begin
      abort_run($sformatf("cycle limit %0d reached:%s", cycle_limit, progress_text()));
    end
    if (error_count >= ERROR_STOP_LIMIT) begin
      abort_run("too many errors");
    end
  endtask

  // Scan shift
  // The block is held in reset, so that no design check judges the state that shifting
  // leaves behind, and scan_in carries random bits. In the RTL every partition's scan_out
  // is tied 0, so those pins read 0 once flushed, while a stitched chain carries the random
  // bits through, inverted or not. Each scan_out bit must therefore either read 0 over the
  // whole check window or change within it; a bit stuck at 1 or unknown fails either way.
  // test_mode and scan_en change only after scan_clk has been low for 20 ns.
  task automatic run_scan_shift();
    logic [67:0] first_seen;
    logic [67:0] changed;
    logic [67:0] stuck;
    logic [95:0] pattern;
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    clock_stopped = 1'b1;
    $display("cycle %0d: scan shift for %0d cycles in reset with random scan_in", cycle, SCAN_FLUSH_CYCLES + SCAN_CHECK_CYCLES);
    #(SCAN_QUIET_NS * 1ns);
    test_mode = 1'b1;
    #(SCAN_QUIET_NS * 1ns);
    scan_en = 1'b1;
    #(SCAN_QUIET_NS * 1ns);
    first_seen = '0;
    changed = '0;
    for (int i = 0; i < SCAN_FLUSH_CYCLES + SCAN_CHECK_CYCLES; i++) begin
      pattern = {next_random(), next_random(), next_random()};
      scan_in = pattern[67:0];
      scan_clk = 1'b1;
      #(SCAN_HALF_PS * 1ps);
      scan_clk = 1'b0;
      #(SCAN_HALF_PS * 1ps);
      if (^scan_out === 1'bx) begin
        report_error($sformatf("unknown scan_out %h after %0d shift cycles", scan_out, i + 1));
      end
      if (i == SCAN_FLUSH_CYCLES) begin
        first_seen = scan_out;
      end else if (i > SCAN_FLUSH_CYCLES) begin
        changed = changed | (scan_out ^ first_seen);
      end
    end
    #(SCAN_QUIET_NS * 1ns);
    scan_en = 1'b0;
    #(SCAN_QUIET_NS * 1ns);
    test_mode = 1'b0;
    stuck = first_seen & ~changed;
    if (stuck !== '0) begin
      report_error($sformatf("scan_out bits %h held 1 through the last %0d shift cycles", stuck, SCAN_CHECK_CYCLES));
    end
  endtask

  initial begin : scan_phase
    wait (phase == PHASE_SCAN);
    run_scan_shift();
    close_run();
  end

  // Run set-up
  // +test takes one run or several separated by commas. Each run starts from a reset of
  // POWER_UP_RESET_CYCLES, and the scan phase follows the last one.
  function automatic void split_test_list();
    string name;
    name = "";
    test_names.delete();
    for (int i = 0; i < test_list.len(); i++) begin
      if (test_list[i] == ",") begin
        test_names.push_back(name);
        name = "";
      end
      else begin
        name = {name, string'(test_list[i])};
      end
    end
    test_names.push_back(name);
  endfunction

  task automatic prepare_case();
    longint longest;
    longint beats;
    bit tone_first;
    string text;
    case_dir = {case_root, "/", test_name};
    choose_profile();
    if (random_start && test_names.size() > 1) begin
      abort_run("the reset run must run alone");
    end
    mid_reset_armed = 1'b0;
    mid_reset_cycle = -1;

    latency_worst = -1;
    latency_worst_symbol = -1;
    latency_best = 1 << 30;
    latency_sum = 0;
    latency_measured = 0;
    ready_measured = 0;
    ready_worst = -1;
    last_ready_low_cycle = -1;
    tone_handshakes = 0;
    first_tone_cycle = -1;
    last_tone_handshake_cycle = -1;
    stall_layer = -1;
    stall_trigger_beat = -1;
    stall_start_cycle = -1;
    stall_end_cycle = -1;
    stall_done = 1'b0;
    for (int s = 1; s < SEGMENTS; s++) begin
      for (int l = 0; l < LAYERS; l++) begin
        in_count[s][l] = 0;
        out_count[s][l] = 0;
      end
      pause_beats[s] = 0;
    end

    load_segment(0, "counts.hex", "in_l", "out_l");
    if (reset_run) begin
      load_segment(1, "counts_mid.hex", "in_mid_l", "out_mid_l");
      load_segment(2, "counts2.hex", "in2_l", "out2_l");
      tone_first = 1'b0;
      for (int l = 0; l < LAYERS; l++) begin
        if (in_count[2][l] > 0 && !beat_is_config(in_mem[base_of(2, l)])) begin
          tone_first = 1'b1;
        end
      end
      if (!tone_first) begin
        abort_run("case: segment 2 must offer a tone in the first cycle after reset");
      end
    end
    load_reset_point();
    align_symbols();
    load_symbol_tones();
    load_ready_pattern();
    if (!alignment_ok) begin
      report_error($sformatf("%s, so its latency cannot be measured", alignment_error));
    end

    longest = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      beats = 0;
      for (int l = 0; l < LAYERS; l++) begin
        if (longint'(in_count[s][l]) > beats) begin
          beats = longint'(in_count[s][l]);
        end
      end
      longest = longest + beats;
    end
    cycle_limit = cycle + 8 * longest + 4 * longint'(STALL_CYCLES) + 20000;
    for (int s = 0; s < SEGMENTS; s++) begin
      cycle_limit = cycle_limit
                    + longint'(pause_beats[s]) * (longint'(PAUSE_QUIET_CYCLES) + longint'(PROGRESS_TIMEOUT));
    end

    if (ready_mode == READY_STALL_AT_SWITCH) begin
      choose_switch_stall();
    end
    if (ready_mode == READY_STALL_THEN_RANDOM) begin
      stall_layer = pick_layer_with_output();
      if (stall_layer < 0) begin
        abort_run("case: no layer has expected output to stall");
      end
    end

    for (int l = 0; l < LAYERS; l++) begin
      det_pointer[l] = 0;
      dec_pointer[l] = 0;
      offering_case[l] = 1'b0;
      holding[l] = 1'b0;
      at_pause[l] = 1'b0;
      pause_released[l] = -1;
    end
    pauses_done = 0;
    quiet_cycles = 0;

    $display("run %s seed %0d clock %0.4f ns, case %s", test_name, seed, period_ns, case_dir);
    for (int s = 0; s < (reset_run ? SEGMENTS : 1); s++) begin
      text = "";
      for (int l = 0; l < LAYERS; l++) begin
        text = {text, $sformatf(" L%0d %0d/%0d", l, in_count[s][l], out_count[s][l])};
      end
      $display("%s beats in/out:%s", segment_name(s), text);
      if (pause_beats[s] > 0) begin
        $display("%s: %0d pauses", segment_name(s), pause_beats[s]);
      end
    end
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test_list)) begin
      abort_run("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    show_latency = $test$plusargs("show_latency");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end
    split_test_list();
    test_index = 0;
    test_name = test_names[0];
    prepare_case();

    if (random_start) begin
      random_cycles = 32 + random_below(225);
      phase = PHASE_RANDOM;
      rst_n = 1'b1;
    end
    else begin
      phase = PHASE_RESET;
      reset_length = POWER_UP_RESET_CYCLES;
      rst_n = 1'b0;
    end
    running = 1'b1;
  end

  // The bench works from an always block: Verilator lets a process resumed from an
  // event control in an initial block commit its nonblocking assignments ahead of
  // the design's flops on the same edge.
  always @(posedge clk) begin
    if (running) begin
      step();
    end
  end

endmodule
