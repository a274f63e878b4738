// Lockstep join of the eight detector layers, and the configuration bank state.
// A set of eight beats moves only when every layer holds a beat, and goes to the partitions
// that the bank in force marks active (all are dropped while no bank is in force). A pending
// bank takes force right after a set that carries slot_last. Partitions take beats on credit
// through two plain pipeline registers, and every forwarded symbol is counted against its
// bank and queued for the pool until the pool closes it.

module pnt_in_join (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   head_valid,
  input  logic [359:0] head_beat,
  output logic         head_take,

  input  logic         parser_hold,
  input  logic         pending_set,
  input  logic         pending_id,
  input  logic [15:0]  bank_mask,
  output logic         force_valid,
  output logic         force_bank,
  output logic         pending_valid,
  output logic [1:0]   bank_free,

  input  logic [7:0]   layer_in_ready,
  output logic [7:0]   layer_in_valid,
  output logic [359:0] layer_in_beat,
  output logic [7:0]   layer_cfg_bank,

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

  logic [7:0]   stage1_valid;
  logic [359:0] stage1_beat;
  logic [7:0]   stage1_bank;
  logic [7:0]   stage2_valid;
  logic [359:0] stage2_beat;
  logic [7:0]   stage2_bank;

  logic [15:0]  queue_bank;
  logic [3:0]   queue_write;
  logic [3:0]   queue_read;
  logic [4:0]   queue_count;
  logic [4:0]   queue_count_next;

  logic [4:0]   in_flight [2];
  logic [4:0]   in_flight_next [2];

  // set decision
  // Every layer carries the same flags, so layer 0's flags stand for the set. A set that
  // ends a slot waits while the parser holds an accepted packet that is not pending yet, so
  // that the packet takes force at the first slot boundary after it in stream order.
  assign set_sym_last = head_beat[43];
  assign set_slot_last = head_beat[44];
  assign fire = (&head_valid) & credit & ~(set_slot_last & parser_hold);
  assign head_take = fire;

  assign switch_bank = fire & set_slot_last & pending_valid;
  assign push = fire & force_valid & set_sym_last;
  assign pending_mask = pending_bank ? bank_mask[15:8] : bank_mask[7:0];
  assign force_mask_next = switch_bank ? pending_mask : force_mask;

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
  // in_ready of each active partition, sampled with the mask that applies to the next set.
  // With two pipeline registers a partition sees at most six beats arrive after the edge at
  // which the free count behind its in_ready was taken. The bank queue needs room for the
  // two symbols that can be pushed before this register acts, hence the limit of 14.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= (queue_count <= 5'd14) & (&(layer_in_ready | ~force_mask_next));
    end
  end

  // partition pipeline
  // The data registers load every cycle and only the valid bits depend on the set decision,
  // which keeps the fanout of fire to the valid bits and the port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      stage1_valid <= {8{fire}} & force_mask;
      stage2_valid <= stage1_valid;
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
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queue_count == 5'd16 && !symbol_take)) else $error("bank queue overflow");
      assert (!(symbol_take && queue_count == 5'd0)) else $error("bank queue underflow");
      assert (!(switch_bank && pending_set)) else $error("pending set during a bank switch");
      assert (!(symbol_close && in_flight[symbol_close_bank] == 5'd0)) else $error("symbol closed twice");
    end
  end

endmodule
