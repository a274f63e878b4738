// Per-symbol pilot regression: reference, intercept sum and slope
//
// Each pilot angle leaves as a 17-bit difference d. A symbol takes its differences from the
// layer's reference once the layer trusts it, that is once a whole symbol has set it since
// reset and since the layer last came back after a symbol that went to other layers only.
// Otherwise it chains them from its own first pilot, each d the previous one plus the
// wrapped step, which copes with a reference far from the phase. A trusted symbol takes each
// difference within a half turn of a centre c: 0, or after a pause (1,024 or more cycles in
// a row in which no tone entered the layer) the turn of its first pilot since the first pilot
// of the symbol that set the reference, so a common phase step across a pause moves the
// window with it. Over a symbol we sum d times RN (so the mean needs no multiply at the end)
// and the weighted residue sums U. After the symbol's last pilot the reference moves to the
// base (reference or first pilot) plus the mean of d when every pilot was seen. The slope
// comes from a small sequential engine that forms U * Gs and T1 * ceil(65536 / M) in five
// steps of two 18x9 products, so sym_end pulses must be 8 or more cycles apart.

module pnt_regress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // a tone entered the layer's pilot path (pilot or not)
  input  logic        tone_valid,

  // angle to difference
  input  logic        angle_valid,
  input  logic [15:0] angle,
  input  logic        angle_first,
  input  logic        angle_rejoin,
  output logic        d_valid,
  output logic [16:0] d,

  // accumulation
  input  logic        acc_valid,
  input  logic [16:0] acc_d,
  input  logic [20:0] acc_residue,
  input  logic [7:0]  acc_index,
  input  logic        acc_last_pilot,
  input  logic        sym_end,

  // constants of the symbol at the accumulation stage
  input  logic [3:0]  sym_m,
  input  logic [8:0]  count_n,
  input  logic [24:0] recip_count,
  input  logic [25:0] slope_gain,
  input  logic [4:0]  slope_shift,

  output logic        sum_valid,
  output logic [8:0]  sum_count,
  output logic [15:0] sum_phase,
  output logic        slope_valid,
  output logic [23:0] slope
);

  // cycles from angle_valid to d_valid
  localparam int D_LATENCY = 1;
  // cycles from sym_end to sum_valid and to slope_valid
  localparam int SUM_LATENCY = 2;
  localparam int SLOPE_LATENCY = 12;
  // fewest cycles from one sym_end to the next
  localparam int SYMBOL_SPACING = 8;

  // ceil(65536 / M)
  function automatic logic [16:0] recip_symbols(logic [3:0] m);
    case (m)
      4'd1:    return 17'd65536;
      4'd2:    return 17'd32768;
      4'd3:    return 17'd21846;
      4'd4:    return 17'd16384;
      4'd5:    return 17'd13108;
      4'd6:    return 17'd10923;
      4'd7:    return 17'd9363;
      4'd8:    return 17'd8192;
      4'd9:    return 17'd7282;
      4'd10:   return 17'd6554;
      4'd11:   return 17'd5958;
      4'd12:   return 17'd5462;
      4'd13:   return 17'd5042;
      4'd14:   return 17'd4682;
      4'd15:   return 17'd4370;
      default: return 17'd0;
    endcase
  endfunction

  function automatic logic signed [31:0] saturate32(logic signed [61:0] value);
    if (value > 62'sh7fff_ffff) begin
      return 32'sh7fff_ffff;
    end
    if (value < -62'sh8000_0000) begin
      return 32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // valid pipelines
  logic        valid_1;
  logic        valid_2;
  logic        update_1;
  logic [SLOPE_LATENCY-1:1] ending;
  logic [SLOPE_LATENCY-1:1] pilots;

  logic [8:0] seen;
  logic [8:0] seen_next;

  assign seen_next = seen + 9'(acc_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      update_1 <= 1'b0;
      ending <= '0;
      pilots <= '0;
    end else begin
      d_valid <= angle_valid;
      valid_1 <= acc_valid;
      valid_2 <= valid_1;
      update_1 <= acc_valid & acc_last_pilot & (seen_next == count_n);
      ending <= {ending[SLOPE_LATENCY-2:1], sym_end};
      pilots <= {pilots[SLOPE_LATENCY-2:1], seen_next != 9'd0};
    end
  end

  // Gated clocks: the pilot clock ticks with angles and pilots, the angle clock (below)
  // with angles only, the slope clock for the ten cycles after each sym_end. Reset opens the pilot gate because the
  // accumulators on that clock reset.
  logic pilot_enable;
  logic slope_enable;
  logic pilot_clk;
  logic slope_clk;

  assign pilot_enable = !rst_n | angle_valid | acc_valid | valid_1 | valid_2 | sym_end | ending[1] | ending[2];
  assign slope_enable = sym_end | (|ending[10:1]);

  pnt_clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot_enable),
    .test_enable (test_mode),
    .gclk        (pilot_clk)
  );

  pnt_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_enable),
    .test_enable (test_mode),
    .gclk        (slope_clk)
  );

  // difference from the reference or chained from the first pilot
  // A symbol's mean reads first_angle and from_reference 3 cycles after its last angle, and
  // the next first pilot needs the reference and trust that the mean leaves, so that pilot
  // must come at least 4 cycles after the last angle. The input stage's hold keeps it there.
  // A trusted symbol takes d = c + wrap16(theta - ref - c): c is 0, or after a pause the turn
  // wrap16(theta_0 - f) of its first pilot since f, the first pilot of the symbol that set the
  // reference. shifted_ref holds ref + c for the symbol's later pilots.
  logic [15:0] reference;
  logic [15:0] reference_first;
  logic [15:0] first_angle;
  logic [15:0] step;
  logic [15:0] offset;
  logic [15:0] first_offset;
  logic [15:0] first_turn;
  logic [15:0] first_gap;
  logic [15:0] centre;
  logic [15:0] shifted_ref;
  logic        from_reference;
  logic        from_reference_next;
  logic        moved;
  logic        trusted;
  logic        distrust;
  logic        paused;
  logic        angle_clk;

  assign step = angle - first_angle - d[15:0];
  assign offset = angle - shifted_ref;
  assign first_offset = angle - reference;
  assign first_turn = angle - reference_first;
  assign first_gap = reference_first - reference;
  assign distrust = angle_valid & angle_first & angle_rejoin;
  assign from_reference_next = angle_first ? trusted & ~angle_rejoin : from_reference;
  assign moved = angle_first & trusted & ~angle_rejoin & paused;

  pnt_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (angle_valid),
    .test_enable (test_mode),
    .gclk        (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    first_angle <= angle_first ? angle : first_angle;
    from_reference <= from_reference_next;
    if (angle_first) begin
      centre <= moved ? first_turn : 16'd0;
      shifted_ref <= moved ? reference + first_turn : reference;
    end
    if (moved) begin
      d <= {first_turn[15], first_turn} + {first_gap[15], first_gap};
    end else if (angle_first && from_reference_next) begin
      d <= {first_offset[15], first_offset};
    end else if (from_reference_next) begin
      d <= {centre[15], centre} + {offset[15], offset};
    end else begin
      d <= angle_first ? 17'd0 : d + {step[15], step};
    end
  end

  // pause: 1,024 or more cycles in a row without a tone, since the last pilot
  logic [10:0] idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
      paused <= 1'b0;
    end else begin
      idle <= tone_valid ? 11'd0 : idle + 11'(!idle[10]);
      paused <= !angle_valid & (paused | idle[10]);
    end
  end

  logic [1:0] angle_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_age <= 2'd3;
    end else if (angle_valid) begin
      angle_age <= 2'd0;
    end else if (angle_age != 2'd3) begin
      angle_age <= angle_age + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(angle_valid && angle_first && angle_age < 2'd3)) else $error("first pilot within 4 cycles of the previous angle");
    end
  end

  // pilot count
  always_ff @(posedge pilot_clk) begin
    if (!rst_n || sym_end) begin
      seen <= '0;
    end else begin
      seen <= seen_next;
    end
  end

  // stage 1: d * RN in three chunks of RN, and the weight 2i - (N-1)
  logic signed [26:0] mean_low;
  logic signed [25:0] mean_middle;
  logic signed [25:0] mean_high;
  logic signed [9:0]  weight;
  logic signed [20:0] residue;

  always_ff @(posedge pilot_clk) begin
    mean_low <= signed'(acc_d) * signed'({1'b0, recip_count[8:0]});
    mean_middle <= signed'(acc_d) * signed'({1'b0, recip_count[16:9]});
    mean_high <= signed'(acc_d) * signed'({1'b0, recip_count[24:17]});
    weight <= 10'({acc_index, 1'b0}) - 10'(count_n) + 10'sd1;
    residue <= acc_residue;
  end

  // stage 2: sum of d * RN, modulo 2^40, and the reference move
  logic [39:0] mean_total;
  logic [39:0] mean_next;
  logic [39:0] mean_moved;
  logic [15:0] reference_next;

  assign mean_next = valid_1 ? mean_total + 40'(mean_low) + (40'(mean_middle) << 9) + (40'(mean_high) << 17)
                             : mean_total;
  assign mean_moved = {from_reference ? reference : first_angle, 24'd0} + mean_total + 40'(mean_low) + (40'(mean_middle) << 9)
                    + (40'(mean_high) << 17);
  assign reference_next = update_1 ? mean_moved[39:24] : reference;

  always_ff @(posedge pilot_clk) begin
    if (!rst_n || ending[1]) begin
      mean_total <= '0;
    end else begin
      mean_total <= mean_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= '0;
      reference_first <= '0;
      trusted <= 1'b0;
    end else begin
      reference <= reference_next;
      reference_first <= update_1 ? first_angle : reference_first;
      trusted <= (trusted & ~distrust) | update_1;
    end
  end

  // stage 2: weight times A_new in two halves of A_new
  logic signed [20:0] weighted_high;
  logic signed [19:0] weighted_low;

  always_ff @(posedge pilot_clk) begin
    weighted_high <= weight * signed'(residue[20:10]);
    weighted_low <= 20'(weight * signed'({1'b0, residue[9:0]}));
  end

  // stage 3: U
  logic signed [35:0] u_total;
  logic signed [35:0] u_next;

  assign u_next = valid_2 ? u_total + (36'(weighted_high) <<< 10) + 36'(weighted_low) : u_total;

  always_ff @(posedge pilot_clk) begin
    if (!rst_n || ending[2]) begin
      u_total <= '0;
    end else begin
      u_total <= u_next;
    end
  end

  // symbol constants, taken at sym_end
  logic [8:0]  count_end;
  logic [25:0] gain;
  logic [5:0]  shift_amount;
  logic [16:0] recip_m;

  always_ff @(posedge slope_clk) begin
    if (sym_end) begin
      count_end <= seen_next;
      gain <= slope_gain;
      shift_amount <= 6'd35 - 6'(slope_shift);
      recip_m <= recip_symbols(sym_m);
    end
  end

  // sum_ message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_count <= '0;
      sum_phase <= '0;
    end else begin
      sum_valid <= ending[SUM_LATENCY-1];
      if (ending[SUM_LATENCY-1]) begin
        sum_count <= count_end;
        sum_phase <= reference_next;
      end
    end
  end

  // Slope engine. The operand register holds U, later T1; the chunk register shifts the
  // multiplier's next 9 bits to its top, Gs first and then ceil(65536 / M). Each step
  // adds the last two products to the running sum shifted by 9 bits.
  //   ending 2        load U and Gs
  //   ending 3, 4, 5  products of Gs bits 25:18, 17:9, 8:0
  //   ending 4, 5, 6  running sum, P = U * Gs after ending 6
  //   ending 7        T1 = sat32(P >>> (35 - e)), load T1 and ceil(65536 / M)
  //   ending 8, 9     products of bits 16:9 and 8:0
  //   ending 9, 10    running sum, T1 * ceil(65536 / M) after ending 10
  //   ending 11       slope = sat24(sum >>> 16)
  logic signed [35:0] operand;
  logic [26:0]        chunks;
  logic signed [26:0] product_high;
  logic [26:0]        product_low;
  logic signed [61:0] running;
  logic signed [61:0] running_next;
  logic signed [61:0] running_shifted;
  logic signed [31:0] scaled;
  logic signed [33:0] slope_wide;

  assign running_next = (ending[4] || ending[9] ? 62'sd0 : running <<< 9) + (62'(product_high) <<< 18)
                      + 62'(product_low);
  assign running_shifted = running >>> shift_amount;

  assign scaled = saturate32(running_shifted);

  always_ff @(posedge slope_clk) begin
    if (ending[2]) begin
      operand <= u_next;
      chunks <= {1'b0, gain};
    end else if (ending[7]) begin
      operand <= 36'(scaled);
      chunks <= {1'b0, recip_m, 9'd0};
    end else begin
      chunks <= chunks << 9;
    end
  end

  always_ff @(posedge slope_clk) begin
    product_high <= signed'(operand[35:18]) * signed'({1'b0, chunks[26:18]});
    product_low <= operand[17:0] * chunks[26:18];
  end

  always_ff @(posedge slope_clk) begin
    if (ending[4] || ending[5] || ending[6] || ending[9] || ending[10]) begin
      running <= running_next;
    end
  end

  // slope output, kept when the symbol had no pilots
  assign slope_wide = running[49:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope <= '0;
    end else begin
      slope_valid <= ending[11];
      if (ending[11] && pilots[11]) begin
        if (slope_wide > 34'sh7f_ffff) begin
          slope <= 24'h7f_ffff;
        end else if (slope_wide < -34'sh80_0000) begin
          slope <= 24'h80_0000;
        end else begin
          slope <= slope_wide[23:0];
        end
      end
    end
  end

endmodule
