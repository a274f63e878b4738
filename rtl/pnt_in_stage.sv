// Input FIFO, pilot hold and symbol acceptance of a partition
//
// Every delivered beat goes into an 8-entry FIFO, and in_ready tells the top that the
// FIFO can still absorb the beats in flight. The head leaves the FIFO into the stage
// register when the symbol buffer has room, when it is not the first pilot of a symbol
// arriving too soon after the last pilot, and, for a symbol's last tone, when the
// output backlog D still lets the symbol meet the loop latency limit. D counts the
// cycles until every accepted tone would have left, assuming the decoder takes a tone
// every cycle from now on.

module pnt_in_stage #(
  parameter int HOLD = 8,
  parameter int SYMBOL_SPACING = 8,
  parameter int LOOP_LATENCY = 47,
  parameter int LATENCY_LIMIT = 56
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // beat from the pin registers
  input  logic        beat_valid,
  input  logic [15:0] beat_re,
  input  logic [15:0] beat_im,
  input  logic [10:0] beat_tone,
  input  logic        beat_sym_last,
  input  logic        beat_slot_last,
  input  logic        beat_bank,
  input  logic        skip,
  output logic        in_ready,

  // both configuration banks
  input  logic [21:0] cfg_k0,
  input  logic [21:0] cfg_spacing,
  input  logic [17:0] cfg_count,
  input  logic [27:0] cfg_time_mask,
  input  logic [61:0] cfg_seed,
  input  logic [23:0] cfg_center,

  // flow control
  input  logic        room,
  input  logic        records_full,
  input  logic        refused,

  // stage register
  output logic        tone_valid,
  output logic [15:0] tone_re,
  output logic [15:0] tone_im,
  output logic        tone_sym_last,
  output logic        tone_pilot,
  output logic        tone_rejoin,
  output logic [1:0]  tone_bits,
  output logic        tone_bank,
  output logic [3:0]  tone_pilot_symbols,

  // record of the symbol that the stage register closes
  output logic [10:0] record_first_tone,
  output logic [10:0] record_tones,
  output logic        record_slot_last,
  output logic [12:0] record_delta
);

  localparam int DEPTH = 8;
  localparam int READY_FREE = 6;

  // A last tone that finds the FIFO empty is decided on 2 cycles after it was on
  // in_valid, and the refusal that D sees is one cycle old, hence 2 and 3 here.
  localparam int FROM_HEAD = LOOP_LATENCY - 2;
  localparam int LAST_LIMIT = LATENCY_LIMIT - 3;

  // input FIFO
  // The oldest beat sits in a register of its own, so the take decision starts from a
  // flop. A beat goes straight into it when nothing is queued ahead.
  typedef struct packed {
    logic        rejoin;
    logic        bank;
    logic        slot_last;
    logic        sym_last;
    logic [10:0] tone;
    logic [15:0] re;
    logic [15:0] im;
  } beat_t;

  localparam int QUEUE = DEPTH - 1;

  beat_t      queue [QUEUE];
  beat_t      beat;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] queued;
  beat_t      head;
  logic       head_valid;
  logic       head_free;
  logic       direct;
  logic       push;
  logic       pull;
  logic       take;
  logic [3:0] fill_next;

  // rejoin marks the first beat after a skip, the first beat that the layer takes after a
  // symbol that went to other layers only
  logic rejoin_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejoin_pending <= 1'b0;
    end else begin
      rejoin_pending <= skip | (rejoin_pending & ~beat_valid);
    end
  end

  assign beat = {rejoin_pending, beat_bank, beat_slot_last, beat_sym_last, beat_tone, beat_re, beat_im};
  assign head_free = ~head_valid | take;
  assign direct = beat_valid & head_free & (queued == 3'd0);
  assign push = beat_valid & ~direct;
  assign pull = head_free & (queued != 3'd0);

  for (genvar e = 0; e < QUEUE; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(e))),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat;
    end

    assign queue[e] = entry;
  end

  function automatic logic [2:0] next_entry(logic [2:0] pointer);
    return (pointer == 3'(QUEUE - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign fill_next = {1'b0, queued} + {3'd0, head_valid} + {3'd0, beat_valid} - {3'd0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queued <= 3'd0;
      head_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= next_entry(write_pointer);
      end
      if (pull) begin
        read_pointer <= next_entry(read_pointer);
      end
      queued <= queued + {2'd0, push} - {2'd0, pull};
      if (head_free) begin
        head_valid <= beat_valid | (queued != 3'd0);
      end
      in_ready <= (4'(DEPTH) - fill_next) >= 4'(READY_FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= (queued != 3'd0) ? queue[read_pointer] : beat;
    end
  end

  // pilot selection
  logic       symbol_start;
  logic       bank;
  logic       pilot;
  logic       first_pilot;
  logic [3:0] pilot_symbols;
  logic [1:0] pilot_bits;

  pnt_pilot_select u_pilot_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .head_tone      (head.tone),
    .head_sym_last  (head.sym_last),
    .head_slot_last (head.slot_last),
    .head_bank      (head.bank),
    .take           (take),
    .cfg_k0         (cfg_k0),
    .cfg_spacing    (cfg_spacing),
    .cfg_count      (cfg_count),
    .cfg_time_mask  (cfg_time_mask),
    .cfg_seed       (cfg_seed),
    .symbol_start   (symbol_start),
    .bank           (bank),
    .pilot          (pilot),
    .first_pilot    (first_pilot),
    .pilot_symbols  (pilot_symbols),
    .pilot_bits     (pilot_bits)
  );

  // The regression must not trust its reference in the first pilot-carrying symbol after a
  // rejoin, so the mark waits here for that symbol's first pilot and goes with it.
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (take & first_pilot) begin
      stale <= 1'b0;
    end else if (take & head.rejoin) begin
      stale <= 1'b1;
    end
  end

  // hold the first pilot of a symbol
  logic [$clog2(HOLD)-1:0] since_pilot;
  logic                    hold_done;

  assign hold_done = since_pilot == ($clog2(HOLD))'(HOLD - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_pilot <= ($clog2(HOLD))'(HOLD - 1);
    end else if (take & pilot) begin
      since_pilot <= '0;
    end else if (!hold_done) begin
      since_pilot <= since_pilot + 1'b1;
    end
  end

  // The regression needs its symbol ends a few cycles apart. Symbols of the specified
  // length never wait here.
  logic [$clog2(SYMBOL_SPACING)-1:0] since_end;
  logic                              spacing_done;

  assign spacing_done = since_end == ($clog2(SYMBOL_SPACING))'(SYMBOL_SPACING - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_end <= ($clog2(SYMBOL_SPACING))'(SYMBOL_SPACING - 1);
    end else if (take & head.sym_last) begin
      since_end <= '0;
    end else if (!spacing_done) begin
      since_end <= since_end + 1'b1;
    end
  end

  // output backlog
  // The refusal seen here is the previous cycle's, so one cycle of margin is kept.
  logic [11:0] backlog;
  logic [11:0] backlog_seen;
  logic [11:0] backlog_start;
  logic        last_allowed;

  assign backlog_seen = backlog + {11'd0, refused};
  assign backlog_start = (backlog_seen > 12'(FROM_HEAD)) ? backlog_seen : 12'(FROM_HEAD);
  assign last_allowed = (backlog_seen <= 12'(LAST_LIMIT)) & ~records_full & spacing_done;

  // symbol length and position
  logic [10:0] symbol_tones;
  logic [10:0] tones;
  logic [10:0] symbol_first_tone;
  logic [12:0] symbol_delta;
  logic [11:0] center;
  logic [12:0] start_delta;

  assign tones = (symbol_start ? 11'd0 : symbol_tones) + 11'd1;
  assign center = bank ? cfg_center[23:12] : cfg_center[11:0];
  assign start_delta = {1'b0, head.tone, 1'b0} - {1'b0, center};

  // take the head
  assign take = head_valid & room & ~(first_pilot & ~hold_done) & ~(head.sym_last & ~last_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 12'd0;
    end else if (take & head.sym_last) begin
      backlog <= backlog_start + {1'b0, tones} - 12'd1;
    end else if (backlog_seen != 12'd0) begin
      backlog <= backlog_seen - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      symbol_tones <= tones;
      if (symbol_start) begin
        symbol_first_tone <= head.tone;
        symbol_delta <= start_delta;
      end
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= take;
    end
  end

  // Only tone_valid qualifies the rest, so the data registers load every cycle.
  always_ff @(posedge clk) begin
    tone_re <= head.re;
    tone_im <= head.im;
    tone_sym_last <= head.sym_last;
    tone_pilot <= pilot;
    tone_rejoin <= first_pilot & (stale | head.rejoin);
    tone_bits <= pilot_bits;
    tone_bank <= bank;
    tone_pilot_symbols <= pilot_symbols;
    record_first_tone <= symbol_start ? head.tone : symbol_first_tone;
    record_tones <= tones;
    record_slot_last <= head.slot_last;
    record_delta <= symbol_start ? start_delta : symbol_delta;
  end

endmodule
