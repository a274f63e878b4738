// Scan port retiming between the tester's undelayed edge and the four shift groups.
// Every partition chain enters through a flop on the root clock, then climbs one group
// clock at a time up to its own group, each hop held by a lockup latch on the launching
// clock. On the way back it steps down one group at a time to a flop on the root clock,
// since group 3's edge comes too late in the period for the root edge that follows it.
// The scan ports are then timed against scan_clk alone.

module pnt_scan_retime (
  input  logic        root_clk,
  input  logic [3:0]  group_clk,
  input  logic [63:0] pin_scan_in,
  output logic [63:0] pin_scan_out,
  output logic [63:0] layer_scan_in,
  input  logic [63:0] layer_scan_out
);

  // chain c belongs to layer c/8, group (c/8) mod 4
  localparam int CHAINS = 64;

  logic [CHAINS-1:0] root_stage;
  logic [CHAINS-1:0] root_hold;
  logic [2:0][CHAINS-1:0] group_stage;
  logic [2:0][CHAINS-1:0] group_hold;
  logic [2:0][CHAINS-1:0] return_stage;
  logic [CHAINS-1:0] return_path;

  // entry on the undelayed edge
  always_ff @(posedge root_clk) begin
    root_stage <= pin_scan_in;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int GROUP = (chain / 8) % 4;

    pnt_lockup_latch u_root_lockup (
      .clk (root_clk),
      .d   (root_stage[chain]),
      .q   (root_hold[chain])
    );

    // one flop and one lockup latch per group below the chain's own
    for (genvar step = 0; step < GROUP; step++) begin : g_hop
      always_ff @(posedge group_clk[step]) begin
        group_stage[step][chain] <= (step == 0) ? root_hold[chain] : group_hold[step - 1][chain];
      end

      pnt_lockup_latch u_group_lockup (
        .clk (group_clk[step]),
        .d   (group_stage[step][chain]),
        .q   (group_hold[step][chain])
      );
    end

    if (GROUP == 0) begin : g_direct
      assign layer_scan_in[chain] = root_hold[chain];
      assign return_path[chain] = layer_scan_out[chain];
    end else begin : g_hopped
      assign layer_scan_in[chain] = group_hold[GROUP - 1][chain];
      assign return_path[chain] = return_stage[0][chain];
    end

    // one flop per group below the chain's own, from the top down
    for (genvar step = 0; step < GROUP; step++) begin : g_return
      always_ff @(posedge group_clk[step]) begin
        return_stage[step][chain] <= (step == GROUP - 1) ? layer_scan_out[chain] : return_stage[step + 1][chain];
      end
    end
  end

  // exit on the undelayed edge
  always_ff @(posedge root_clk) begin
    pin_scan_out <= return_path;
  end

endmodule
