// Clock select, shift stagger and reset distribution for the block.
// test_mode puts scan_clk on the root, which clocks the top's own registers. In shift the
// root also feeds a chain of four delay steps, and group g (layers g and g+4) takes the tap
// after step g+1, so each group shifts at least 0.5 ns after the one before. rst_n is
// synchronized on the root clock and sent to the partitions and the top through registers,
// and ports_enable rises only once every reset register behind the ports has released.

module pnt_clock_ctrl (
  input  logic       clk,
  input  logic       scan_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       root_clk,
  output logic [3:0] group_clk,
  output logic [7:0] layer_rst_n,
  output logic [3:0] top_rst_n,
  output logic       ports_enable
);

  logic [4:0] tap;
  logic       stagger;
  logic       reset_sync_n;
  logic       reset_stage_n;
  logic [4:0] release_delay;

  // root clock
  pnt_clock_mux u_root_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (root_clk)
  );

  // The chain is fed only while scan_en is high, so it is empty in capture and in func.
  pnt_clock_and u_chain_gate (
    .a (root_clk),
    .b (scan_en),
    .y (tap[0])
  );

  pnt_delay_line u_step1 (
    .clk_in  (tap[0]),
    .clk_out (tap[1])
  );

  pnt_delay_line u_step2 (
    .clk_in  (tap[1]),
    .clk_out (tap[2])
  );

  pnt_delay_line u_step3 (
    .clk_in  (tap[2]),
    .clk_out (tap[3])
  );

  pnt_delay_line u_step4 (
    .clk_in  (tap[3]),
    .clk_out (tap[4])
  );

  // group clocks
  // The capture constraints hold u_stagger_select at 0 by case analysis (bypass), because
  // scan_en and test_mode only change while scan_clk has been low for 10 ns.
  pnt_clock_and u_stagger_select (
    .a (test_mode),
    .b (scan_en),
    .y (stagger)
  );

  pnt_clock_mux u_group_mux0 (
    .clk0    (root_clk),
    .clk1    (tap[1]),
    .select  (stagger),
    .clk_out (group_clk[0])
  );

  pnt_clock_mux u_group_mux1 (
    .clk0    (root_clk),
    .clk1    (tap[2]),
    .select  (stagger),
    .clk_out (group_clk[1])
  );

  pnt_clock_mux u_group_mux2 (
    .clk0    (root_clk),
    .clk1    (tap[3]),
    .select  (stagger),
    .clk_out (group_clk[2])
  );

  pnt_clock_mux u_group_mux3 (
    .clk0    (root_clk),
    .clk1    (tap[4]),
    .select  (stagger),
    .clk_out (group_clk[3])
  );

  // reset synchronizer
  pnt_sync u_reset_sync (
    .clk (root_clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  // reset pipeline, one register per partition and per top region
  always_ff @(posedge root_clk) begin
    reset_stage_n <= reset_sync_n;
    layer_rst_n <= {8{reset_stage_n}};
    top_rst_n <= {4{reset_stage_n}};
  end

  // port enable
  // The partitions register rst_n once more at their pins. ports_enable therefore rises five
  // cycles after the reset registers here release, which is four cycles after the last
  // partition register does, and it falls as soon as the synchronizer output falls.
  always_ff @(posedge root_clk) begin
    if (!reset_sync_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[3:0], top_rst_n[0]};
    end
  end

  assign ports_enable = release_delay[4];

endmodule
