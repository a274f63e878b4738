// Pooled phase estimate and second-order loop over the eight layers.
// Each layer's sum_ messages wait in a four-entry queue, and the symbol at the head of the
// join's bank queue is taken once every layer active in its bank has one. Stages A to F
// pick the valid layers, take the differences to the lowest one, add them, scale the total
// by 1/L and subtract the prediction, each sum and product as a carry-save tree followed by
// one carry-propagate add in the next stage. Stages G and H update the phase, which is
// broadcast, and the same gain multiplier then updates the frequency and the prediction, so
// a new symbol can be taken every seventh cycle.

module pnt_pool (
  input  logic         clk,
  input  logic         rst_n,
  // Enables the design checks only: the block's reset pin. The checks also wait for its
  // first low level (checks_armed), so that no check reads registers that no reset has
  // cleared, as after a start from random state with the pin high.
  input  logic         checks_on,

  input  logic [7:0]   sum_valid,
  input  logic [7:0]   sum_bank,
  input  logic [71:0]  sum_count,
  input  logic [127:0] sum_phase,

  output logic [7:0]   bc_valid,
  output logic [15:0]  bc_phase,

  input  logic         symbol_valid,
  input  logic         symbol_bank,
  output logic         symbol_take,
  output logic         symbol_close,
  output logic         symbol_close_bank,

  input  logic [17:0]  bank_count,
  input  logic [15:0]  bank_mask,
  input  logic [15:0]  bank_kp,
  input  logic [15:0]  bank_ki
);

  // capture at the spine
  logic [7:0]   capture_valid;
  logic [7:0]   capture_bank;
  logic [8:0]   capture_count [8];
  logic [15:0]  capture_phase [8];
  logic [7:0]   capture_full;

  // per-layer queues, entry layout: bank, full, phase
  logic [17:0]  queue_entry [8][4];
  logic [1:0]   queue_write [8];
  logic [1:0]   queue_read [8];
  logic [2:0]   queue_count [8];
  logic [17:0]  queue_head [8];
  logic [7:0]   queue_ready;

  // symbol selection
  logic         next_valid;
  logic         next_bank;
  logic [7:0]   next_mask;
  logic         busy;
  logic         take;
  logic [7:0]   head_use;
  logic [7:0]   head_first;
  logic [3:0]   head_layers;

  // stage A: valid layers
  logic         a_valid;
  logic         a_bank;
  logic [7:0]   a_mask;
  logic [7:0]   a_use;
  logic [15:0]  a_base;
  logic [3:0]   a_layers;

  // stage B: differences
  logic         b_valid;
  logic         b_bank;
  logic [7:0]   b_mask;
  logic         b_any;
  logic [15:0]  b_base;
  logic [15:0]  b_recip;
  logic [15:0]  b_diff [8];
  logic [15:0]  base;

  // stage C: total in carry-save form
  logic         c_valid;
  logic         c_bank;
  logic [7:0]   c_mask;
  logic         c_any;
  logic [15:0]  c_base;
  logic [15:0]  c_recip;
  logic [18:0]  c_sum;
  logic [18:0]  c_carry;
  logic [151:0] diff_rows;
  logic [18:0]  diff_sum;
  logic [18:0]  diff_carry;

  // stage D: total
  logic         d_valid;
  logic         d_bank;
  logic [7:0]   d_mask;
  logic         d_any;
  logic [15:0]  d_base;
  logic [15:0]  d_recip;
  logic [18:0]  d_total;

  // stage E: scaled total in carry-save form, and base - pred
  logic         e_valid;
  logic         e_bank;
  logic [7:0]   e_mask;
  logic         e_any;
  logic [31:0]  e_sum;
  logic [31:0]  e_carry;
  logic [15:0]  e_offset;
  logic [511:0] scale_rows;
  logic [31:0]  scale_sum;
  logic [31:0]  scale_carry;

  // stage F: loop error
  logic         f_valid;
  logic         f_bank;
  logic [7:0]   f_mask;
  logic [15:0]  f_error;
  logic [16:0]  low_sum;
  logic [15:0]  error_next;

  // stages G to K: phase, frequency and prediction on one gain multiplier
  logic         g_valid;
  logic         h_valid;
  logic         i_valid;
  logic         j_valid;
  logic [7:0]   g_mask;
  logic [23:0]  g_sum;
  logic [23:0]  g_carry;
  logic [7:0]   gain;
  logic [15:0]  gain_base;
  logic [215:0] gain_rows;
  logic [23:0]  gain_sum;
  logic [23:0]  gain_carry;
  logic [23:0]  gain_total;
  logic [15:0]  phase;
  logic [15:0]  freq;
  logic [15:0]  pred;

  // capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= sum_bank;
    for (int l = 0; l < 8; l++) begin
      capture_count[l] <= sum_count[9*l +: 9];
      capture_phase[l] <= sum_phase[16*l +: 16];
    end
  end

  // The bank of a waiting message cannot be refilled, so its N is stable here.
  for (genvar l = 0; l < 8; l++) begin : g_full
    assign capture_full[l] = capture_count[l] == (capture_bank[l] ? bank_count[17:9] : bank_count[8:0]);
  end

  // design checks
  // checks_armed feeds nothing but the checks, so synthesis drops it; its initial value is
  // what keeps the checks off until the reset pin has been low once.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!checks_on) begin
      checks_armed <= 1'b1;
    end
  end

  // queues
  // A queue is popped one cycle after its symbol is taken, so that stage B still reads
  // the taken message at the head.
  for (genvar l = 0; l < 8; l++) begin : g_queue
    logic pop;

    assign pop = a_valid & a_mask[l];
    assign queue_head[l] = queue_entry[l][queue_read[l]];
    assign queue_ready[l] = queue_count[l] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[l] <= '0;
        queue_read[l] <= '0;
        queue_count[l] <= '0;
      end else begin
        if (capture_valid[l]) begin
          queue_write[l] <= queue_write[l] + 2'd1;
        end
        if (pop) begin
          queue_read[l] <= queue_read[l] + 2'd1;
        end
        queue_count[l] <= queue_count[l] + {2'd0, capture_valid[l]} - {2'd0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (capture_valid[l]) begin
        queue_entry[l][queue_write[l]] <= {capture_bank[l], capture_full[l], capture_phase[l]};
      end
    end

    always @(posedge clk) begin
      if (rst_n && checks_on && checks_armed) begin
        assert (!(capture_valid[l] && queue_count[l] == 3'd4 && !pop)) else $error("sum queue overflow on layer %0d", l);
        assert (!(pop && queue_head[l][17] != a_bank)) else $error("sum bank differs from the pool's on layer %0d", l);
      end
    end
  end

  // symbol selection
  // The head of the join's queue is registered here. It is cleared when taken and reloaded
  // in the next cycle, after the join has moved its read pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= symbol_valid & ~take;
    end
  end

  always_ff @(posedge clk) begin
    next_bank <= symbol_bank;
  end

  assign next_mask = next_bank ? bank_mask[15:8] : bank_mask[7:0];
  assign busy = a_valid | b_valid | c_valid | d_valid | e_valid | f_valid;
  assign take = next_valid & ~busy & (&(queue_ready | ~next_mask));
  assign symbol_take = take;

  // valid layers: active in the bank and every pilot seen
  always_comb begin
    head_use = '0;
    head_first = '0;
    head_layers = '0;
    for (int l = 0; l < 8; l++) begin
      head_use[l] = next_mask[l] & queue_head[l][16];
      head_layers = head_layers + {3'd0, head_use[l]};
    end
    for (int l = 0; l < 8; l++) begin
      head_first[l] = head_use[l] & ((head_use & ((8'd1 << l) - 8'd1)) == 8'd0);
    end
  end

  // phase of the lowest valid layer
  always_comb begin
    base = '0;
    for (int l = 0; l < 8; l++) begin
      base = base | (queue_head[l][15:0] & {16{head_first[l]}});
    end
  end

  // stage A
  always_ff @(posedge clk) begin
    a_bank <= next_bank;
    a_mask <= next_mask;
    a_use <= head_use;
    a_layers <= head_layers;
    a_base <= base;
  end

  // stage B
  always_ff @(posedge clk) begin
    b_bank <= a_bank;
    b_mask <= a_mask;
    b_any <= a_use != 8'd0;
    b_base <= a_base;
    for (int l = 0; l < 8; l++) begin
      b_diff[l] <= a_use[l] ? queue_head[l][15:0] - a_base : 16'd0;
    end
    case (a_layers)
      4'd2: b_recip <= 16'd32768;
      4'd3: b_recip <= 16'd21846;
      4'd4: b_recip <= 16'd16384;
      4'd5: b_recip <= 16'd13108;
      4'd6: b_recip <= 16'd10923;
      4'd7: b_recip <= 16'd9363;
      4'd8: b_recip <= 16'd8192;
      // one layer: its difference to itself is 0, so the factor does not matter
      default: b_recip <= 16'd0;
    endcase
  end

  // stage C: the total of at most seven nonzero 16-bit differences fits 19 bits, so the
  // reduction modulo 2^19 is exact
  for (genvar l = 0; l < 8; l++) begin : g_diff_row
    assign diff_rows[19*l +: 19] = {{3{b_diff[l][15]}}, b_diff[l]};
  end

  pnt_carry_save #(
    .ROWS  (8),
    .WIDTH (19)
  ) u_total_tree (
    .rows  (diff_rows),
    .sum   (diff_sum),
    .carry (diff_carry)
  );

  always_ff @(posedge clk) begin
    c_bank <= b_bank;
    c_mask <= b_mask;
    c_any <= b_any;
    c_base <= b_base;
    c_recip <= b_recip;
    c_sum <= diff_sum;
    c_carry <= diff_carry;
  end

  // stage D
  always_ff @(posedge clk) begin
    d_bank <= c_bank;
    d_mask <= c_mask;
    d_any <= c_any;
    d_base <= c_base;
    d_recip <= c_recip;
    d_total <= c_sum + c_carry;
  end

  // stage E: total * RL modulo 2^32, of which bits 31:16 are (total * RL) >>> 16 modulo 2^16
  for (genvar i = 0; i < 16; i++) begin : g_scale_row
    assign scale_rows[32*i +: 32] = d_recip[i] ? ({{13{d_total[18]}}, d_total} << i) : 32'd0;
  end

  pnt_carry_save #(
    .ROWS  (16),
    .WIDTH (32)
  ) u_scale_tree (
    .rows  (scale_rows),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  always_ff @(posedge clk) begin
    e_bank <= d_bank;
    e_mask <= d_mask;
    e_any <= d_any;
    e_sum <= scale_sum;
    e_carry <= scale_carry;
    e_offset <= d_base - pred;
  end

  // stage F: e = wrap16(base + scaled - pred), with the carry out of the low product half
  assign low_sum = {1'b0, e_sum[15:0]} + {1'b0, e_carry[15:0]};
  assign error_next = e_offset + e_sum[31:16] + e_carry[31:16] + {15'd0, low_sum[16]};

  // held for the frequency update two cycles later
  always_ff @(posedge clk) begin
    if (e_valid) begin
      f_bank <= e_bank;
      f_mask <= e_mask;
      f_error <= e_any ? error_next : 16'd0;
    end
  end

  // stages G and H update the phase, I and J the frequency, on the same multiplier
  // base + ((e * K) >>> 8) is bits 23:8 of base * 256 + e * K, so the base is one more row.
  assign gain = h_valid ? (f_bank ? bank_ki[15:8] : bank_ki[7:0]) : (f_bank ? bank_kp[15:8] : bank_kp[7:0]);
  assign gain_base = h_valid ? freq : pred;

  for (genvar i = 0; i < 8; i++) begin : g_gain_row
    assign gain_rows[24*i +: 24] = gain[i] ? ({{8{f_error[15]}}, f_error} << i) : 24'd0;
  end

  assign gain_rows[192 +: 24] = {gain_base, 8'd0};

  pnt_carry_save #(
    .ROWS  (9),
    .WIDTH (24)
  ) u_gain_tree (
    .rows  (gain_rows),
    .sum   (gain_sum),
    .carry (gain_carry)
  );

  assign gain_total = g_sum + g_carry;

  always_ff @(posedge clk) begin
    g_sum <= gain_sum;
    g_carry <= gain_carry;
    g_mask <= f_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
      h_valid <= 1'b0;
      i_valid <= 1'b0;
      j_valid <= 1'b0;
      phase <= '0;
      freq <= '0;
      pred <= '0;
      bc_valid <= '0;
      symbol_close <= 1'b0;
      symbol_close_bank <= 1'b0;
    end else begin
      a_valid <= take;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
      f_valid <= e_valid;
      g_valid <= f_valid;
      h_valid <= g_valid;
      i_valid <= h_valid;
      j_valid <= i_valid;
      if (g_valid) begin
        phase <= gain_total[23:8];
      end
      if (i_valid) begin
        freq <= gain_total[23:8];
      end
      if (j_valid) begin
        pred <= phase + freq;
      end
      bc_valid <= g_valid ? g_mask : 8'd0;
      symbol_close <= g_valid;
      symbol_close_bank <= f_bank;
    end
  end

  assign bc_phase = phase;

endmodule
