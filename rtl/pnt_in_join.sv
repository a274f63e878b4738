// Lockstep join of the eight detector layers, and the configuration bank state.
// A set of eight beats moves only when every layer holds a beat, and goes to the partitions
// that the bank in force marks active (all are dropped while no bank is in force). A pending
// bank takes force right after a set that carries slot_last. Partitions take beats on credit
// through two plain pipeline registers, and every forwarded symbol is counted against its
// bank and queued for the pool until the pool closes it. The join also keeps each layer's
// output backlog and holds a symbol's first tone, before its last tone has left the detector,
// until that last tone can meet the loop latency limit. Credit and the latency rule take
// every layer that the bank in force marks active, and also, while a bank has symbols that
// the pool has not closed, every layer that bank marks active: the pool closes symbols in
// the order forwarded and waits for each symbol's layers, so a layer that still owes the
// pool a symbol of the old bank keeps the others in step across a change of mask.

module pnt_in_join (
  input  logic         clk,
  input  logic         rst_n,
  // Enables the design checks only: the block's reset pin. The checks also wait for its
  // first low level (checks_armed), so that no check reads registers that no reset has
  // cleared, as after a start from random state with the pin high.
  input  logic         checks_on,

  input  logic [7:0]   head_valid,
  input  logic [359:0] head_beat,
  output logic         head_take,

  input  logic         parser_hold,
  input  logic         pending_set,
  input  logic         pending_id,
  input  logic [15:0]  bank_mask,
  input  logic [21:0]  bank_tones,
  output logic         force_valid,
  output logic         force_bank,
  output logic         pending_valid,
  output logic [1:0]   bank_free,

  input  logic [7:0]   layer_in_ready,
  output logic [7:0]   layer_in_valid,
  output logic [359:0] layer_in_beat,
  output logic [7:0]   layer_cfg_bank,
  output logic [7:0]   layer_in_skip,
  input  logic [7:0]   layer_out_valid,
  input  logic [7:0]   layer_out_ready,

  output logic         symbol_valid,
  output logic         symbol_bank,
  input  logic         symbol_take,
  input  logic         symbol_close,
  input  logic         symbol_close_bank
);

  logic         set_sym_last;
  logic         set_slot_last;
  logic         credit;
  logic         fire;
  logic         switch_bank;
  logic         push;
  logic         pending_bank;
  logic [7:0]   force_mask;
  logic [7:0]   pending_mask;
  logic [7:0]   force_mask_next;
  logic [7:0]   open_mask;
  logic [7:0]   guard_mask;
  logic [7:0]   guard_mask_next;

  logic [7:0]   stage1_valid;
  logic [359:0] stage1_beat;
  logic [7:0]   stage1_bank;
  logic [7:0]   stage2_valid;
  logic [359:0] stage2_beat;
  logic [7:0]   stage2_bank;
  logic [7:0]   stage1_skip;
  logic [7:0]   stage2_skip;

  logic [15:0]  queue_bank;
  logic [3:0]   queue_write;
  logic [3:0]   queue_read;
  logic [4:0]   queue_count;
  logic [4:0]   queue_count_next;

  logic [4:0]   in_flight [2];
  logic [4:0]   in_flight_next [2];

  // Cycles from forwarding a last tone to the partition's out_valid of that symbol's first
  // tone, with nothing ahead of it. This is the partition's loop latency plus the two
  // pipeline registers, 46 at ROT_WIDTH 14 and 48 at 18, and we take the largest so that
  // any width in that range is covered.
  localparam int LOOP_LATENCY = 48;

  // The limit of 64 less one cycle from the det_ handshake to the forwarding edge and two
  // from the partition's out_valid to dec_valid.
  localparam int LATENCY_LIMIT = 61;

  localparam logic [10:0] POSITION_MAX = 11'd2047;

  logic        latency_ok;
  logic [10:0] position;
  logic        position_full;
  logic        step;
  logic        switch_ready;
  logic [10:0] tones_after;
  logic [11:0] remaining;
  logic        tail;
  logic        longer;
  logic [11:0] threshold;
  logic [11:0] threshold_above;
  logic [11:0] loop_reach;
  logic [7:0]  refused;
  logic [12:0] reach [8];
  logic [7:0]  hold_fits;
  logic [7:0]  step_fits;
  logic [7:0]  last_fits;
  logic        hold_ok;
  logic        step_ok;
  logic        last_ok;
  logic        fire_ok;

  // set decision
  // Every layer carries the same flags, so layer 0's flags stand for the set. A set that
  // ends a slot waits while the parser holds an accepted packet that is not pending yet, so
  // that the packet takes force at the first slot boundary after it in stream order.
  assign set_sym_last = head_beat[43];
  assign set_slot_last = head_beat[44];
  assign fire = (&head_valid) & credit & latency_ok & ~(set_slot_last & parser_hold);
  assign head_take = fire;

  assign switch_bank = fire & set_slot_last & pending_valid;
  assign push = fire & force_valid & set_sym_last;
  assign pending_mask = pending_bank ? bank_mask[15:8] : bank_mask[7:0];
  assign force_mask_next = switch_bank ? pending_mask : force_mask;

  // layers of the banks with symbols that the pool has not closed yet; a bank's mask stays
  // put until the bank is free, which needs its count at zero
  assign open_mask = ((in_flight[0] != 5'd0) ? bank_mask[7:0] : 8'd0)
                   | ((in_flight[1] != 5'd0) ? bank_mask[15:8] : 8'd0);
  assign guard_mask = force_mask | open_mask;
  assign guard_mask_next = force_mask_next | open_mask;

  // bank state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid <= 1'b0;
      force_bank <= 1'b0;
      force_mask <= '0;
      pending_valid <= 1'b0;
      pending_bank <= 1'b0;
    end else begin
      if (switch_bank) begin
        force_valid <= 1'b1;
        force_bank <= pending_bank;
        pending_valid <= 1'b0;
      end else if (pending_set) begin
        pending_valid <= 1'b1;
        pending_bank <= pending_id;
      end
      force_mask <= force_mask_next;
    end
  end

  // credit
  // in_ready of each partition that guards the next set, sampled with the mask that
  // applies to it.
  // With two pipeline registers a partition sees at most six beats arrive after the edge at
  // which the free count behind its in_ready was taken. The bank queue needs room for the
  // two symbols that can be pushed before this register acts, hence the limit of 14.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= (queue_count <= 5'd14) & (&(layer_in_ready | ~guard_mask_next));
    end
  end

  // output backlog
  // Partition l's backlog is the number of cycles until it has sent every tone forwarded to
  // it, with its decoder ready from now on. It drops by one each cycle unless the partition's
  // out_valid was refused, and forwarding a last tone at position k restarts it at
  // max(LOOP_LATENCY, backlog + r) + k, where r is the refusal registered in the previous
  // cycle, which the partition adds to its backlog as it takes that tone. For a layer that
  // guards the sets, reach[l] holds backlog + k, which stays put while a symbol streams at
  // one tone a cycle, and any other layer holds the bare backlog, the same value at a
  // symbol boundary. A layer that guards only for a bank with open symbols is counted as
  // if it took the sets, which can only overstate its backlog. Reach keeps falling once the backlog
  // is empty, down to -1025, because the test below and the restart give the same result
  // either way. The refusal comes through a register, one cycle late, which only matters
  // while a decoder stalls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= '0;
    end else begin
      refused <= layer_out_valid & ~layer_out_ready;
    end
  end

  // symbol position
  // remaining is T - 1 - k for the tone count T of the bank in force, and threshold is
  // LATENCY_LIMIT + max(T - 1, k). A symbol longer than T raises the threshold with k, so
  // that its tones still go once the backlog has drained.
  assign position_full = position == POSITION_MAX;
  assign step = fire & ~set_sym_last & ~position_full;
  assign switch_ready = set_slot_last & pending_valid;
  assign tones_after = (switch_ready ? pending_bank : force_bank) ? bank_tones[21:11] : bank_tones[10:0];
  assign tail = remaining[11] | (remaining == 12'd0);
  assign longer = remaining[11] & force_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      remaining <= '0;
      threshold <= 12'(LATENCY_LIMIT);
    end else if (fire & set_sym_last) begin
      position <= '0;
      remaining <= {1'b0, tones_after} - 12'd1;
      threshold <= {1'b0, tones_after} + 12'(LATENCY_LIMIT - 1);
    end else if (step) begin
      position <= position + 11'd1;
      remaining <= remaining - 12'd1;
      if (tail) begin
        threshold <= threshold + 12'd1;
      end
    end
  end

  assign threshold_above = threshold + 12'd1;
  assign loop_reach = 12'(LOOP_LATENCY) + {1'b0, position};

  for (genvar l = 0; l < 8; l++) begin : g_reach
    logic        drain;
    logic [12:0] moved;
    logic [12:0] seen;
    logic [12:0] restart;
    logic        under;
    logic        level;
    logic        over_one;

    assign drain = ~refused[l] & ~(reach[l][12] & ~(reach[l][11] & reach[l][10]));
    assign moved = drain ? reach[l] - 13'd1 : reach[l] + 13'd1;
    assign seen = reach[l] + {12'd0, refused[l]};
    assign restart = ($signed(seen) > $signed({1'b0, loop_reach})) ? seen : {1'b0, loop_reach};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reach[l] <= '0;
      end else if (fire & set_sym_last & guard_mask[l]) begin
        reach[l] <= restart;
      end else if ((step & guard_mask[l]) ^ drain) begin
        reach[l] <= moved;
      end
    end

    // Test for the next cycle, against the threshold of this cycle. A set that stays leaves
    // reach - drain under the same threshold. A set that moves on leaves reach + 1 - drain,
    // under the same threshold before the symbol's last expected tone and one higher from
    // there on. A last tone leaves max(loop_reach, reach), which is within the threshold
    // whenever reach is.
    assign under = $signed(reach[l]) < $signed({1'b0, threshold});
    assign level = reach[l] == {1'b0, threshold};
    assign over_one = reach[l] == {1'b0, threshold_above};
    assign hold_fits[l] = under | level | (drain & over_one);
    assign step_fits[l] = tail ? hold_fits[l] : under | (drain & level);
    assign last_fits[l] = under | level;
  end

  // latency rule
  // A set at position k may go only if reach <= threshold on every active layer, that is if
  // backlog - (T - 1 - k) <= LATENCY_LIMIT, since the symbol's last tone can come no sooner
  // than T - 1 - k cycles later. The test is made one cycle ahead for both outcomes of this
  // cycle's set, so that fire only selects a registered result. The set after a bank switch,
  // or after the last tone of a symbol longer than T, waits one cycle for a test under the
  // new threshold.
  assign hold_ok = &(hold_fits | ~guard_mask);
  assign step_ok = &(step_fits | ~guard_mask);
  assign last_ok = &(last_fits | ~guard_mask) & ~longer;
  assign fire_ok = ~switch_ready & (set_sym_last ? last_ok : step_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_ok <= 1'b1;
    end else begin
      latency_ok <= fire ? fire_ok : hold_ok;
    end
  end

  // partition pipeline
  // The data registers load every cycle and only the valid bits depend on the set decision,
  // which keeps the fanout of fire to the valid bits and the port registers.
  // A layer that the bank in force leaves out gets a skip pulse with the symbol's last tone,
  // in step with the beats of the layers that take it, so that the layer can tell that its
  // reference may have gone stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      stage1_skip <= '0;
      stage2_skip <= '0;
    end else begin
      stage1_valid <= {8{fire}} & force_mask;
      stage2_valid <= stage1_valid;
      stage1_skip <= {8{fire & set_sym_last & force_valid}} & ~force_mask;
      stage2_skip <= stage1_skip;
    end
  end

  always_ff @(posedge clk) begin
    stage1_beat <= head_beat;
    stage1_bank <= {8{force_bank}};
    stage2_beat <= stage1_beat;
    stage2_bank <= stage1_bank;
  end

  assign layer_in_valid = stage2_valid;
  assign layer_in_beat = stage2_beat;
  assign layer_cfg_bank = stage2_bank;
  assign layer_in_skip = stage2_skip;

  // bank queue toward the pool
  assign queue_count_next = queue_count + {4'd0, push} - {4'd0, symbol_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (symbol_take) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_bank[queue_write] <= force_bank;
    end
  end

  assign symbol_valid = queue_count != 5'd0;
  assign symbol_bank = queue_bank[queue_read];

  // symbols in flight per bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic opened;
    logic closed;

    assign opened = push & (force_bank == b[0]);
    assign closed = symbol_close & (symbol_close_bank == b[0]);
    assign in_flight_next[b] = in_flight[b] + {4'd0, opened} - {4'd0, closed};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
      bank_free <= '0;
    end else begin
      in_flight[0] <= in_flight_next[0];
      in_flight[1] <= in_flight_next[1];
      bank_free[0] <= (in_flight[0] == 5'd0) & ~(force_valid & ~force_bank) & ~(pending_valid & ~pending_bank);
      bank_free[1] <= (in_flight[1] == 5'd0) & ~(force_valid & force_bank) & ~(pending_valid & pending_bank);
    end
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

  always @(posedge clk) begin
    if (rst_n && checks_on && checks_armed) begin
      assert (!(push && queue_count == 5'd16 && !symbol_take)) else $error("bank queue overflow");
      assert (!(symbol_take && queue_count == 5'd0)) else $error("bank queue underflow");
      assert (!(switch_bank && pending_set)) else $error("pending set during a bank switch");
      assert (!(symbol_close && in_flight[symbol_close_bank] == 5'd0)) else $error("symbol closed twice");
    end
  end

endmodule
