// Symbol buffer of 2,048 tones in four 256x64 SRAMs, with the record of each held symbol
//
// Tones are packed two a word by a pair register and written round the four banks in
// turn, word w to bank w mod 4. A symbol's last tone closes its word, so every symbol
// starts on a word boundary. Reads run up to four words ahead of the launch pointer and
// leave each word in its bank's read register, where the launch stage picks the tones
// out. When a write and a read meet on one bank the write goes first. The read waits one
// cycle, and by then the next write is on another bank.

module pnt_symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // stage register
  input  logic        tone_valid,
  input  logic [15:0] tone_re,
  input  logic [15:0] tone_im,
  input  logic        tone_sym_last,
  input  logic [10:0] record_first_tone,
  input  logic [10:0] record_tones,
  input  logic        record_slot_last,
  input  logic [12:0] record_delta,
  output logic        room,
  output logic        records_full,

  // slope of each symbol, in symbol order
  input  logic        slope_valid,
  input  logic [23:0] slope,

  // next symbol to derotate
  output logic        next_ready,
  output logic [23:0] next_slope,
  output logic [12:0] next_delta,
  output logic [10:0] next_tones,
  input  logic        next_start,

  // tone at the launch pointer
  output logic        launch_present,
  output logic [15:0] launch_re,
  output logic [15:0] launch_im,
  input  logic        launch_take,
  input  logic        launch_last,

  // oldest symbol, at the output
  output logic [10:0] out_first_tone,
  output logic        out_slot_last,
  input  logic        out_release
);

  localparam int WORDS = 1024;
  localparam int ROOM_WORDS = WORDS - 4;
  localparam int AHEAD = 4;

  // write side
  logic        pair_valid;
  logic [31:0] pair_tone;
  logic [31:0] tone;
  logic        write_request;
  logic [63:0] write_data;
  logic [10:0] write_word;

  assign tone = {tone_re, tone_im};
  assign write_request = tone_valid & (pair_valid | tone_sym_last);
  assign write_data = pair_valid ? {tone, pair_tone} : {32'd0, tone};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      write_word <= 11'd0;
    end else if (tone_valid) begin
      pair_valid <= ~write_request;
      write_word <= write_word + {10'd0, write_request};
    end
  end

  logic pair_clk;

  pnt_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (tone_valid & ~write_request),
    .test_enable (test_mode),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_tone <= tone;
  end

  // read side
  logic [10:0] read_word;
  logic [10:0] done_word;
  logic [11:0] launch_slot;
  logic [10:0] launch_word;
  logic [2:0]  read_lead;
  logic        launch_next_word;
  logic        read_want;
  logic        read_go;
  logic        read_issued;

  // read_lead counts the words read ahead of the launch pointer (read_word - launch_word).
  assign launch_word = launch_slot[11:1];
  assign launch_next_word = launch_take & (launch_last | launch_slot[0]);
  assign read_want = (read_word != write_word) & (read_lead != 3'(AHEAD));
  assign read_go = read_want & ~(write_request & (write_word[1:0] == read_word[1:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 11'd0;
      read_lead <= 3'd0;
      read_issued <= 1'b0;
      done_word <= 11'd0;
      launch_slot <= 12'd0;
    end else begin
      read_word <= read_word + {10'd0, read_go};
      read_lead <= read_lead + {2'd0, read_go} - {2'd0, launch_next_word};
      read_issued <= read_go;
      done_word <= done_word + {10'd0, read_issued};
      if (launch_take) begin
        launch_slot <= launch_last ? {launch_word + 11'd1, 1'b0} : launch_slot + 12'd1;
      end
    end
  end

  // room for the stage register, the pair and one more tone
  logic [10:0] words_used;

  assign words_used = write_word - read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= words_used <= 11'(ROOM_WORDS);
    end
  end

  // banks
  logic [63:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_request & (write_word[1:0] == 2'(b));
    assign bank_read = read_go & (read_word[1:0] == 2'(b));

    pnt_sram_256x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .access     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_write ? write_word[9:2] : read_word[9:2]),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // launch tone
  logic [63:0] launch_data;

  assign launch_present = launch_word != done_word;
  assign launch_data = bank_data[launch_word[1:0]];
  assign {launch_re, launch_im} = launch_slot[0] ? launch_data[63:32] : launch_data[31:0];

  // symbol records
  logic [10:0] first_tones [8];
  logic [10:0] tone_counts [8];
  logic        slot_lasts [8];
  logic [12:0] deltas [8];
  logic [23:0] slopes [8];
  logic [3:0]  record_write;
  logic [3:0]  slope_write;
  logic [3:0]  launch_record;
  logic [3:0]  out_record;
  logic [3:0]  held;
  logic        record_push;

  assign record_push = tone_valid & tone_sym_last;

  for (genvar e = 0; e < 8; e++) begin : g_record
    logic record_clk;
    logic slope_clk;

    pnt_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_push & (record_write[2:0] == 3'(e))),
      .test_enable (test_mode),
      .gclk        (record_clk)
    );

    pnt_clock_gate u_slope_gate (
      .clk         (clk),
      .enable      (slope_valid & (slope_write[2:0] == 3'(e))),
      .test_enable (test_mode),
      .gclk        (slope_clk)
    );

    logic [10:0] first_tone;
    logic [10:0] tone_count;
    logic        entry_slot_last;
    logic [12:0] delta;
    logic [23:0] entry_slope;

    always_ff @(posedge record_clk) begin
      first_tone <= record_first_tone;
      tone_count <= record_tones;
      entry_slot_last <= record_slot_last;
      delta <= record_delta;
    end

    always_ff @(posedge slope_clk) begin
      entry_slope <= slope;
    end

    assign first_tones[e] = first_tone;
    assign tone_counts[e] = tone_count;
    assign slot_lasts[e] = entry_slot_last;
    assign deltas[e] = delta;
    assign slopes[e] = entry_slope;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 4'd0;
      slope_write <= 4'd0;
      launch_record <= 4'd0;
      out_record <= 4'd0;
      held <= 4'd0;
    end else begin
      record_write <= record_write + {3'd0, record_push};
      slope_write <= slope_write + {3'd0, slope_valid};
      launch_record <= launch_record + {3'd0, next_start};
      out_record <= out_record + {3'd0, out_release};
      held <= held + {3'd0, record_push} - {3'd0, out_release};
    end
  end

  // A record still in the stage register counts as held.
  assign records_full = (held + {3'd0, record_push}) >= 4'd8;

  // A slope arriving for the next symbol is passed on at once.
  logic slope_written;

  assign slope_written = slope_write != launch_record;
  assign next_ready = slope_written | slope_valid;
  assign next_slope = slope_written ? slopes[launch_record[2:0]] : slope;
  assign next_delta = deltas[launch_record[2:0]];
  assign next_tones = tone_counts[launch_record[2:0]];
  assign out_first_tone = first_tones[out_record[2:0]];
  assign out_slot_last = slot_lasts[out_record[2:0]];

endmodule
