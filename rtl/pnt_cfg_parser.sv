// Configuration packet parser and the two configuration banks.
// Words arrive from layer 0 one at a time. After a sync word the parser collects six more,
// and from w2 on it derives the bank constants while the rest of the packet arrives: three
// products on one carry-save multiplier, a normalizing shift, and radix-4 restoring
// division for Gs and RN. After the checks it waits until the idle bank is free, writes it
// and marks it pending. From the check word until the bank is pending it takes no word and
// asks the join to hold any set that ends a slot.

module pnt_cfg_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        word_ready,

  input  logic        force_valid,
  input  logic        force_bank,
  input  logic        pending_valid,
  input  logic [1:0]  bank_free,
  output logic        hold,
  output logic        pending_set,
  output logic        pending_id,

  output logic [21:0] bank_tones,
  output logic [21:0] bank_k0,
  output logic [21:0] bank_spacing,
  output logic [17:0] bank_count,
  output logic [27:0] bank_time_mask,
  output logic [61:0] bank_seed,
  output logic [23:0] bank_center,
  output logic [49:0] bank_recip_count,
  output logic [51:0] bank_slope_gain,
  output logic [9:0]  bank_slope_shift,
  output logic [15:0] bank_mask,
  output logic [15:0] bank_kp,
  output logic [15:0] bank_ki
);

  localparam logic [31:0] SYNC_WORD = 32'hC0F1_0000;
  localparam logic [28:0] GAIN_START = 29'h0C00_0000;
  localparam logic [4:0]  STEP_DONE = 5'd21;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    CHECK,
    WAIT_BANK,
    WRITE,
    PEND
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        word_take;
  logic [2:0]  word_index;
  logic [31:0] check_sum;

  logic [10:0] tone_count;
  logic [10:0] first_tone;
  logic [10:0] spacing;
  logic [8:0]  pilot_count;
  logic [13:0] time_mask;
  logic [7:0]  active;
  logic [30:0] seed;
  logic [7:0]  kp;
  logic [7:0]  ki;

  logic        fields_ok;
  logic [19:0] span;
  logic [16:0] pair;
  logic [27:0] scale;

  logic [4:0]  step;
  logic        compute_start;
  logic        compute_done;
  logic [10:0] factor_a;
  logic [16:0] factor_b;
  logic [307:0] product_rows;
  logic [27:0] product_sum;
  logic [27:0] product_carry;
  logic [27:0] partial_sum;
  logic [27:0] partial_carry;
  logic [27:0] product;
  logic [4:0]  leading;
  logic [28:0] divisor;
  logic [30:0] divisor3;
  logic [4:0]  shift;
  logic        zero_gain;
  logic [28:0] gain_remainder;
  logic [30:0] gain_shifted;
  logic [31:0] gain_trial1;
  logic [31:0] gain_trial2;
  logic [31:0] gain_trial3;
  logic [25:0] gain;
  logic [8:0]  recip_remainder;
  logic [10:0] recip_shifted;
  logic [10:0] recip_count3;
  logic [11:0] recip_trial1;
  logic [11:0] recip_trial2;
  logic [11:0] recip_trial3;
  logic [23:0] recip;
  logic        target;
  logic [11:0] center;
  logic [24:0] recip_count;
  logic [25:0] slope_gain;
  logic [4:0]  slope_shift;

  assign word_take = word_valid & word_ready;

  // packet checks
  // The check word XORed into w0..w5 leaves all ones.
  assign fields_ok = (&check_sum)
                   & (tone_count >= 11'd12)
                   & (tone_count <= 11'd1584)
                   & (pilot_count >= 9'd1)
                   & (pilot_count <= 9'd256)
                   & (spacing >= 11'd4)
                   & (active != 8'd0)
                   & (({9'd0, first_tone} + span) < {9'd0, tone_count})
                   & ~pending_valid;

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (word_take && word == SYNC_WORD) begin
          state_next = COLLECT;
        end
      end
      COLLECT: begin
        if (word_take && word_index == 3'd6) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (fields_ok) begin
          state_next = WAIT_BANK;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT_BANK: begin
        if (compute_done && bank_free[target]) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        state_next = PEND;
      end
      PEND: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word_ready <= 1'b0;
      hold <= 1'b0;
      pending_set <= 1'b0;
    end else begin
      state <= state_next;
      word_ready <= (state_next == IDLE) | (state_next == COLLECT);
      hold <= (state_next != IDLE) & (state_next != COLLECT);
      pending_set <= state_next == PEND;
    end
  end

  // word collection
  always_ff @(posedge clk) begin
    if (word_take) begin
      if (state == IDLE) begin
        check_sum <= word;
        word_index <= 3'd1;
      end else begin
        check_sum <= check_sum ^ word;
        word_index <= word_index + 3'd1;
        case (word_index)
          3'd1: begin
            tone_count <= word[10:0];
            first_tone <= word[26:16];
          end
          3'd2: begin
            spacing <= word[10:0];
            pilot_count <= word[24:16];
          end
          3'd3: begin
            time_mask <= word[13:0];
            active <= word[23:16];
          end
          3'd4: begin
            seed <= word[30:0];
          end
          3'd5: begin
            kp <= word[7:0];
            ki <= word[15:8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // constants
  // The computation starts as soon as w2 (s and N) is taken and runs while the rest of the
  // packet arrives, so that a set ending a slot right after the packet is held only briefly.
  // Steps 1 to 5 form (N-1)*s, N*(N+1) and Q, two cycles each and overlapped. Step 6
  // normalizes Q, step 7 forms 3D, and steps 8 to 20 give Gs two bits a cycle. RN takes two
  // bits a cycle in steps 2 to 13.
  assign compute_start = word_take & (state == COLLECT) & (word_index == 3'd2);
  assign compute_done = step == STEP_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (compute_start) begin
      step <= 5'd1;
    end else if (step != 5'd0 && !compute_done) begin
      step <= step + 5'd1;
    end
  end

  // one carry-save multiplier for the three products, added up in the next cycle
  always_comb begin
    case (step)
      5'd1: begin
        factor_a = {2'd0, pilot_count - 9'd1};
        factor_b = {6'd0, spacing};
      end
      5'd2: begin
        factor_a = {2'd0, pilot_count};
        factor_b = {7'd0, {1'b0, pilot_count} + 10'd1};
      end
      default: begin
        factor_a = span[10:0];
        factor_b = pair;
      end
    endcase
  end

  for (genvar i = 0; i < 11; i++) begin : g_product_row
    assign product_rows[28*i +: 28] = factor_a[i] ? ({11'd0, factor_b} << i) : 28'd0;
  end

  pnt_carry_save #(
    .ROWS  (11),
    .WIDTH (28)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  assign product = partial_sum + partial_carry;

  // Q is below 2^27 for an accepted packet, so the shift that sets bit 28 is 28 - msb.
  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (scale[i]) begin
        leading = 5'(i);
      end
    end
  end

  // radix-4 restoring division, the three trial subtractions side by side
  assign gain_shifted = {gain_remainder, 2'b00};
  assign gain_trial1 = {1'b0, gain_shifted} - {3'b000, divisor};
  assign gain_trial2 = {1'b0, gain_shifted} - {2'b00, divisor, 1'b0};
  assign gain_trial3 = {1'b0, gain_shifted} - {1'b0, divisor3};
  assign recip_shifted = {recip_remainder, 2'b11};
  assign recip_trial1 = {1'b0, recip_shifted} - {3'b000, pilot_count};
  assign recip_trial2 = {1'b0, recip_shifted} - {2'b00, pilot_count, 1'b0};
  assign recip_trial3 = {1'b0, recip_shifted} - {1'b0, recip_count3};

  always_ff @(posedge clk) begin
    partial_sum <= product_sum;
    partial_carry <= product_carry;
    case (step)
      5'd2: begin
        span <= product[19:0];
      end
      5'd3: begin
        pair <= product[16:0];
      end
      5'd5: begin
        scale <= product;
      end
      5'd6: begin
        zero_gain <= scale == 28'd0;
        shift <= 5'd28 - leading;
        divisor <= {1'b0, scale} << (5'd28 - leading);
      end
      5'd7: begin
        divisor3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        gain_remainder <= GAIN_START;
      end
      default: begin
      end
    endcase
    if (step >= 5'd8 && step < STEP_DONE) begin
      if (!gain_trial3[31]) begin
        gain_remainder <= gain_trial3[28:0];
        gain <= {gain[23:0], 2'd3};
      end else if (!gain_trial2[31]) begin
        gain_remainder <= gain_trial2[28:0];
        gain <= {gain[23:0], 2'd2};
      end else if (!gain_trial1[31]) begin
        gain_remainder <= gain_trial1[28:0];
        gain <= {gain[23:0], 2'd1};
      end else begin
        gain_remainder <= gain_shifted[28:0];
        gain <= {gain[23:0], 2'd0};
      end
    end
    if (step == 5'd1) begin
      recip_count3 <= {2'b00, pilot_count} + {1'b0, pilot_count, 1'b0};
      recip_remainder <= '0;
      recip <= '0;
    end else if (step >= 5'd2 && step <= 5'd13) begin
      if (!recip_trial3[11]) begin
        recip_remainder <= recip_trial3[8:0];
        recip <= {recip[21:0], 2'd3};
      end else if (!recip_trial2[11]) begin
        recip_remainder <= recip_trial2[8:0];
        recip <= {recip[21:0], 2'd2};
      end else if (!recip_trial1[11]) begin
        recip_remainder <= recip_trial1[8:0];
        recip <= {recip[21:0], 2'd1};
      end else begin
        recip_remainder <= recip_shifted[8:0];
        recip <= {recip[21:0], 2'd0};
      end
    end
  end

  // idle bank
  // The bank in force cannot change while a packet is handled, because no bank is pending.
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      target <= force_valid & ~force_bank;
    end
  end

  assign pending_id = target;

  // bank registers
  assign center = {first_tone, 1'b0} + span[11:0];
  assign recip_count = {1'b0, recip} + 25'd1;
  assign slope_gain = zero_gain ? 26'd0 : gain;
  assign slope_shift = zero_gain ? 5'd0 : shift;

  // Each bank is written through fixed part-selects. A variable offset on the left comes
  // out of Yosys as a read of the data at a negative base, which Verilator returns as zero
  // when it simulates that netlist, so bank 1 was never written there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_tones <= '0;
      bank_k0 <= '0;
      bank_spacing <= '0;
      bank_count <= '0;
      bank_time_mask <= '0;
      bank_seed <= '0;
      bank_center <= '0;
      bank_recip_count <= '0;
      bank_slope_gain <= '0;
      bank_slope_shift <= '0;
      bank_mask <= '0;
      bank_kp <= '0;
      bank_ki <= '0;
    end else if (state == WRITE && target) begin
      bank_tones[21:11] <= tone_count;
      bank_k0[21:11] <= first_tone;
      bank_spacing[21:11] <= spacing;
      bank_count[17:9] <= pilot_count;
      bank_time_mask[27:14] <= time_mask;
      bank_seed[61:31] <= seed;
      bank_center[23:12] <= center;
      bank_recip_count[49:25] <= recip_count;
      bank_slope_gain[51:26] <= slope_gain;
      bank_slope_shift[9:5] <= slope_shift;
      bank_mask[15:8] <= active;
      bank_kp[15:8] <= kp;
      bank_ki[15:8] <= ki;
    end else if (state == WRITE) begin
      bank_tones[10:0] <= tone_count;
      bank_k0[10:0] <= first_tone;
      bank_spacing[10:0] <= spacing;
      bank_count[8:0] <= pilot_count;
      bank_time_mask[13:0] <= time_mask;
      bank_seed[30:0] <= seed;
      bank_center[11:0] <= center;
      bank_recip_count[24:0] <= recip_count;
      bank_slope_gain[25:0] <= slope_gain;
      bank_slope_shift[4:0] <= slope_shift;
      bank_mask[7:0] <= active;
      bank_kp[7:0] <= kp;
      bank_ki[7:0] <= ki;
    end
  end

endmodule
