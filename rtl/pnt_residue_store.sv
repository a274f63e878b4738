// Pilot residue sums of the slot and the control that runs beside the CORDIC
//
// A short delay line carries each pilot and symbol end from the stage register past the
// strip and the vectoring CORDIC, so we can read the pilot's residue word one cycle
// before its angle comes out. The difference d then meets the read data, the new sum
// is registered and written back, and the accumulation stage hands it to the
// regression. We count the words written in the slot, words 0 to W-1, and a word that
// the slot has not written yet starts from 0; the first pilot symbol of a slot skips
// the read. The pilot index at the angle tells the regression which angle is a
// symbol's first pilot.

module pnt_residue_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // stage register
  input  logic        tone_valid,
  input  logic        tone_pilot,
  input  logic        tone_sym_last,
  input  logic        tone_slot_last,
  input  logic        tone_bank,
  input  logic [3:0]  tone_pilot_symbols,

  // regression constants of both banks
  input  logic [17:0] cfg_count,
  input  logic [49:0] cfg_recip_count,
  input  logic [51:0] cfg_slope_gain,
  input  logic [9:0]  cfg_slope_shift,

  // the angle's pilot is pilot 0 of its symbol, and d, the cycle after the angle
  output logic        angle_first,
  input  logic [16:0] difference,

  // accumulation stage
  output logic        acc_valid,
  output logic [16:0] acc_difference,
  output logic [20:0] acc_residue,
  output logic [7:0]  acc_index,
  output logic        acc_last_pilot,
  output logic        acc_sym_end,
  output logic [3:0]  acc_pilot_symbols,
  output logic [8:0]  acc_count,
  output logic [24:0] acc_recip_count,
  output logic [25:0] acc_slope_gain,
  output logic [4:0]  acc_slope_shift,

  // bank of each sum_ message
  input  logic        sum_valid,
  output logic        sum_bank
);

  // stages in cycles after the stage register (strip 1, CORDIC 9, difference 1, sum 1)
  localparam int READ_STAGE = 9;
  localparam int ANGLE_STAGE = 10;
  localparam int MODIFY_STAGE = 11;
  localparam int ACC_STAGE = 12;

  // control beside the strip and the CORDIC
  logic       pilot_line [1:ACC_STAGE];
  logic       end_line [1:ACC_STAGE];
  logic       slot_line [1:ACC_STAGE];
  logic       bank_line [1:ACC_STAGE];
  logic [3:0] symbols_line [1:ACC_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= ACC_STAGE; k++) begin
        pilot_line[k] <= 1'b0;
        end_line[k] <= 1'b0;
        slot_line[k] <= 1'b0;
      end
    end else begin
      pilot_line[1] <= tone_valid & tone_pilot;
      end_line[1] <= tone_valid & tone_sym_last;
      slot_line[1] <= tone_valid & tone_sym_last & tone_slot_last;
      for (int k = 2; k <= ACC_STAGE; k++) begin
        pilot_line[k] <= pilot_line[k-1];
        end_line[k] <= end_line[k-1];
        slot_line[k] <= slot_line[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_line[1] <= tone_bank;
    symbols_line[1] <= tone_pilot_symbols;
    for (int k = 2; k <= ACC_STAGE; k++) begin
      bank_line[k] <= bank_line[k-1];
      symbols_line[k] <= symbols_line[k-1];
    end
  end

  // pilot index at the read stage
  logic [7:0] next_index;
  logic [7:0] index_line [ANGLE_STAGE:ACC_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 8'd0;
    end else if (end_line[READ_STAGE]) begin
      next_index <= 8'd0;
    end else if (pilot_line[READ_STAGE]) begin
      next_index <= next_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    index_line[ANGLE_STAGE] <= next_index;
    for (int k = ANGLE_STAGE + 1; k <= ACC_STAGE; k++) begin
      index_line[k] <= index_line[k-1];
    end
  end

  assign angle_first = index_line[ANGLE_STAGE] == 8'd0;

  // words written in the slot
  // Pilots of a symbol come in index order, so the words written in the slot are always
  // words 0 to written-1. The count clears at the end of the slot's last symbol and after
  // a reset, whatever the SRAM still holds. Pilots are at least 4 cycles apart at every
  // stage, so a write never meets the next pilot's test. The count clears as the slot's
  // last tone passes the modify stage, ahead of the next slot's first pilot, and the write
  // of a pilot on that tone, a cycle later, leaves it clear.
  logic [8:0] written;
  logic       written_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 9'd0;
    end else if (end_line[MODIFY_STAGE] & slot_line[MODIFY_STAGE]) begin
      written <= 9'd0;
    end else if (pilot_line[ACC_STAGE] & ~slot_line[ACC_STAGE] & ({1'b0, index_line[ACC_STAGE]} >= written)) begin
      written <= {1'b0, index_line[ACC_STAGE]} + 9'd1;
    end
  end

  assign written_word = {1'b0, index_line[MODIFY_STAGE]} < written;

  // read, modify, write
  logic        read_access;
  logic        write_access;
  logic [63:0] read_data;
  logic [20:0] residue_next;
  logic [20:0] residue;
  logic [16:0] difference_q;

  assign read_access = pilot_line[READ_STAGE] & (symbols_line[READ_STAGE] != 4'd1);
  assign write_access = pilot_line[ACC_STAGE];
  assign residue_next = (written_word ? read_data[20:0] : 21'd0) + {{4{difference[16]}}, difference};

  always_ff @(posedge clk) begin
    residue <= residue_next;
    difference_q <= difference;
  end

  pnt_sram_256x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .access     (read_access | write_access),
    .write      (write_access),
    .address    (write_access ? index_line[ACC_STAGE] : next_index),
    .write_data ({43'd0, residue}),
    .read_data  (read_data)
  );

  // accumulation stage
  // The bank, M and constants of the latest pilot or symbol end are held in registers,
  // so the regression sees them stable for as long as it works on a symbol.
  logic acc_bank;
  logic modify_event;
  logic modify_bank;
  logic constants_clk;

  assign modify_event = pilot_line[MODIFY_STAGE] | end_line[MODIFY_STAGE];
  assign modify_bank = bank_line[MODIFY_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_bank <= 1'b0;
      acc_pilot_symbols <= 4'd0;
    end else if (modify_event) begin
      acc_bank <= modify_bank;
      acc_pilot_symbols <= symbols_line[MODIFY_STAGE];
    end
  end

  pnt_clock_gate u_constants_gate (
    .clk         (clk),
    .enable      (modify_event),
    .test_enable (test_mode),
    .gclk        (constants_clk)
  );

  always_ff @(posedge constants_clk) begin
    acc_count <= modify_bank ? cfg_count[17:9] : cfg_count[8:0];
    acc_recip_count <= modify_bank ? cfg_recip_count[49:25] : cfg_recip_count[24:0];
    acc_slope_gain <= modify_bank ? cfg_slope_gain[51:26] : cfg_slope_gain[25:0];
    acc_slope_shift <= modify_bank ? cfg_slope_shift[9:5] : cfg_slope_shift[4:0];
  end

  assign acc_valid = pilot_line[ACC_STAGE];
  assign acc_difference = difference_q;
  assign acc_residue = residue;
  assign acc_index = index_line[ACC_STAGE];
  assign acc_last_pilot = {1'b0, index_line[ACC_STAGE]} == acc_count - 9'd1;
  assign acc_sym_end = end_line[ACC_STAGE];

  // bank of each symbol from its end to its sum_ message
  logic [3:0] bank_queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;

  always_ff @(posedge clk) begin
    if (acc_sym_end) begin
      bank_queue[queue_write] <= acc_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      queue_write <= queue_write + {1'b0, acc_sym_end};
      queue_read <= queue_read + {1'b0, sum_valid};
    end
  end

  assign sum_bank = bank_queue[queue_read];

endmodule
