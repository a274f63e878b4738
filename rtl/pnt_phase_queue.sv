// Broadcast phase queue and derotation angle of every tone
//
// Phases wait here in symbol order. Ahead of each symbol a small Booth multiplier forms
// slope * (2k - center) for its first tone, so when the phase arrives the first angle
// is one subtraction away. Later tones add 2 * slope to that product, one tone a cycle,
// and the angle and the tone from the symbol buffer go to the rotator together. The
// launch register holds while the output pipeline is stalled.

module pnt_phase_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // broadcast from the pin registers
  input  logic        phase_valid,
  input  logic [15:0] phase,

  // next symbol to derotate
  input  logic        next_ready,
  input  logic [23:0] next_slope,
  input  logic [12:0] next_delta,
  input  logic [10:0] next_tones,
  output logic        next_start,

  // tone at the launch pointer
  input  logic        launch_present,
  input  logic [15:0] launch_re,
  input  logic [15:0] launch_im,
  output logic        launch_take,
  output logic        launch_last,

  // rotator input
  input  logic        enable,
  output logic        angle_valid,
  output logic [15:0] angle,
  output logic        angle_sym_last,
  output logic [15:0] angle_re,
  output logic [15:0] angle_im
);

  // phase queue with a bypass when empty
  // Phases are kept negated, and the oldest one is also held in a register of its own,
  // so a start reads a flop and not the queue.
  logic [15:0] phases [8];
  logic [15:0] oldest;
  logic [15:0] negative_head;
  logic [15:0] negative_arrival;
  logic [2:0]  phase_write;
  logic [2:0]  phase_read;
  logic [3:0]  phase_count;
  logic        phase_ready;
  logic        phase_push;
  logic        phase_pop;

  assign phase_ready = (phase_count != 4'd0) | phase_valid;
  assign negative_arrival = -phase;
  assign negative_head = (phase_count != 4'd0) ? oldest : negative_arrival;
  assign phase_push = phase_valid & ~(next_start & (phase_count == 4'd0));
  assign phase_pop = next_start & (phase_count != 4'd0);

  for (genvar e = 0; e < 8; e++) begin : g_phase
    logic        entry_clk;
    logic [15:0] entry;

    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_push & (phase_write == 3'(e))),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= negative_arrival;
    end

    assign phases[e] = entry;
  end

  always_ff @(posedge clk) begin
    if ((phase_count == 4'd0) | (phase_pop & (phase_count == 4'd1))) begin
      oldest <= negative_arrival;
    end else if (phase_pop) begin
      oldest <= phases[phase_read + 3'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_write <= 3'd0;
      phase_read <= 3'd0;
      phase_count <= 4'd0;
    end else begin
      phase_write <= phase_write + {2'd0, phase_push};
      phase_read <= phase_read + {2'd0, phase_pop};
      phase_count <= phase_count + {3'd0, phase_push} - {3'd0, phase_pop};
    end
  end

  // first-tone product of the next symbol
  // Radix-4 Booth, three digits a cycle, so the seven digits of delta take three steps.
  // The slope is taken straight from the regression when it belongs to the next
  // symbol, which makes the product ready in the cycle the phase comes back.
  logic        base_busy;
  logic        base_done;
  logic [1:0]  base_step;
  logic [32:0] multiplicand;
  logic [8:0]  multiplier;
  logic [3:0]  digit [3];
  logic [32:0] partial [3];
  logic [1:0]  negatives;
  logic [32:0] base;
  logic [24:0] twice_slope;
  logic        base_clk;
  logic [32:0] load_slope;

  // Booth digit as one-hot selects {-2, -1, +2, +1}, decoded a step ahead
  function automatic logic [3:0] booth(logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 4'b0001;
      3'b011:         return 4'b0010;
      3'b100:         return 4'b1000;
      3'b101, 3'b110: return 4'b0100;
      default:        return 4'b0000;
    endcase
  endfunction

  // A negative digit adds the inverted multiple, and the missing ones are added together.
  for (genvar k = 0; k < 3; k++) begin : g_partial
    logic [32:0] single;
    logic [32:0] double;

    assign single = multiplicand << (2 * k);
    assign double = multiplicand << (2 * k + 1);
    assign partial[k] = ({33{digit[k][0]}} & single)
                      | ({33{digit[k][1]}} & double)
                      | ({33{digit[k][2]}} & ~single)
                      | ({33{digit[k][3]}} & ~double);
  end

  assign negatives = {1'b0, |digit[0][3:2]} + {1'b0, |digit[1][3:2]} + {1'b0, |digit[2][3:2]};

  assign load_slope = {{9{next_slope[23]}}, next_slope};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_busy <= 1'b0;
      base_done <= 1'b0;
      base_step <= 2'd0;
    end else if (next_start) begin
      base_busy <= 1'b0;
      base_done <= 1'b0;
    end else if (base_busy) begin
      base_step <= base_step + 2'd1;
      if (base_step == 2'd2) begin
        base_busy <= 1'b0;
        base_done <= 1'b1;
      end
    end else if (next_ready & ~base_done) begin
      base_busy <= 1'b1;
      base_step <= 2'd0;
    end
  end

  pnt_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (~base_done),
    .test_enable (test_mode),
    .gclk        (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (base_busy) begin
      base <= base + partial[0] + partial[1] + partial[2] + {31'd0, negatives};
      multiplicand <= {multiplicand[26:0], 6'd0};
      multiplier <= {{6{multiplier[8]}}, multiplier[8:6]};
      digit[0] <= booth(multiplier[2:0]);
      digit[1] <= booth(multiplier[4:2]);
      digit[2] <= booth(multiplier[6:4]);
    end else begin
      base <= 33'd0;
      multiplicand <= load_slope;
      multiplier <= {next_delta[12], next_delta[12:5]};
      digit[0] <= booth({next_delta[1:0], 1'b0});
      digit[1] <= booth(next_delta[3:1]);
      digit[2] <= booth(next_delta[5:3]);
      twice_slope <= {next_slope, 1'b0};
    end
  end

  // launch
  // The first tone's angle is -(phase + base) and the others' -(phase + product), from
  // one subtraction, and one adder steps the product by 2 * slope. Operands are chosen
  // by the registered active flag, so the launch decision only enables the registers.
  logic        active;
  logic [10:0] remaining;
  logic [32:0] product;
  logic [24:0] increment;
  logic [15:0] negative_phase;
  logic [15:0] minuend;
  logic [15:0] subtrahend;
  logic        start;
  logic        advance;
  logic [32:0] addend;
  logic [24:0] increment_next;
  logic        launch_clk;

  assign start = enable & ~active & next_ready & base_done & phase_ready & launch_present;
  assign advance = enable & active & launch_present;
  assign next_start = start;
  assign launch_take = start | advance;
  assign launch_last = active ? (remaining == 11'd1) : (next_tones == 11'd1);
  assign minuend = active ? negative_phase : negative_head;
  assign subtrahend = active ? product[32:17] : base[32:17];
  assign addend = {{8{increment_next[24]}}, increment_next};
  assign increment_next = active ? increment : twice_slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      angle_valid <= 1'b0;
    end else if (enable) begin
      angle_valid <= launch_take;
      if (launch_take) begin
        active <= ~launch_last;
      end
    end
  end

  pnt_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_take),
    .test_enable (test_mode),
    .gclk        (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    remaining <= (active ? remaining : next_tones) - 11'd1;
    product <= (active ? product : base) + addend;
    negative_phase <= minuend;
    angle <= minuend - subtrahend;
    angle_sym_last <= launch_last;
    angle_re <= launch_re;
    angle_im <= launch_im;
    increment <= increment_next;
  end

endmodule
