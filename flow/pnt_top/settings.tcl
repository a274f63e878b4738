# pnt_top settings, by stage

# design
set design_top pnt_top
set design_macros {}
set design_blocks {pnt_layer}
set design_sdc constraints/pnt_top_func.sdc

# synthesis: the partitions come in as placed blocks
set synth_blackboxes {pnt_layer}
set synth_keep_modules {}
set synth_abc_target_ps 700
set synth_flavours {L}

# routing layers
set route_bottom_layer M2
set route_top_layer M7
set supply_pin_layer M9
# Horizontal wires reach across the block only in the spine and the edge strips, since the
# partitions block M1 to M6: over 1,000 nets cross the centre. With the partition's
# adjustments (0.45, 0.3, 0.2) global routing still overflowed after 12 extra iterations;
# with these it converged in 20. On the tree stage of run T11, with M4 to M7 at 0.1, it had not
# converged after 93 minutes; after 15 iterations 58 of its 71 overflowing edges were on M6 in the
# spine, and the router asked for less adjustment there (GRT-0704). With M4 to M7 at 0.05 the
# same tree stage converged in 43 iterations and 36 minutes (run T12a, runs/top_eco.rst).
set route_layer_adjustments {M2 0.2 M3 0.15 M4-TOP 0.05}
# With those adjustments the router put long nets on M2 and M3 (46 and 36 ohm/um against 12 to
# 20 on M4 to M7): on the tree of run T6 setup read -187 ps at SS before repair, led by a
# 343 ps wire to scan_out[66]. Resistance-aware layer assignment, with the worst tenth of the
# nets routed first, read -58.4 ps on the same database with no overflow (runs/top_global_route.rst).
set route_grt_options {-resistance_aware -critical_nets_percentage 10}
# Hold repair on global-route parasitics routes each new buffer again at once, and in the
# top's crowded spine the router's search for congested nets after each one took over a minute:
# in run T7a it had not placed ten buffers in 11 minutes, for 122 endpoints (worst -6 ps, the
# rest under the 10 ps margin). Left to the post-route ECO, hold fell from +2.4 to -24.5 ps at FF
# under the setup repair's 1,747 flavour swaps (run T12a), which would cost an ECO route of the
# spine. So hold is repaired after the setup repair on the placement estimate, and the one
# incremental route that follows takes all the buffers.
set route_grt_hold_repair placement
# The first detailed route (run T8) reached 85 violations after its 6th iteration, then stood
# at 59 to 63 through ten more guide and stubborn-tile iterations of 6 to 8 minutes each, and
# was stopped with nothing written. The router now stops after its 8th iteration, so that the
# stage writes the database and the markers' places (route_drc.rpt) for the repair that
# follows, and writes the markers after every iteration (route_drc.rpt-N) to be read while it runs.
set route_drt_options {-droute_end_iter 8 -drc_report_iter_step 1}
# Setup fell by 78 ps (run T7 to T9) and 84 ps (run T10) from the global route to the routed
# extraction, and an ECO round after routing costs as much as the route, so setup is repaired
# here to 80 ps.
set route_grt_setup_margin 80
# The route stage of run T16 read 241 pins over the slew limit on its extraction, mostly at the
# ends of long spine nets behind BUFx2 and BUFx3 repeaters, after a global-route repair that
# had them within it (worst 460 ps at SS after the ECO, against 320). Each ECO round that
# mended them cost a detailed route of the spine, so repair_design keeps 25% of slew margin at
# placement, the tree stage and the global route.
set design_slew_margin 25
# The partition's views carry its routed clock latency since they are timed on the written
# extraction (flow/common/final_views.tcl). Every stage after the tree repairs hold into the
# partitions with the back end's default of 15 ps over the SDC's uncertainty
# (backend_block_hold_uncertainty unset, flow/common/backend_load.tcl).

# test nets, in the tree stage
# scan_en's tree is built again by location: leaves over at most 24 SE pins within 20 um,
# branches over 8 leaves within 80 um, then over 8 branches within 200 um. Loads further than
# the hop length from a driver of that tree or of the stagger chain get repeaters.
set test_scan_enable_levels {{20 24 BUFx6f_ASAP7_75t_L} {80 8 BUFx12f_ASAP7_75t_L} {200 8 BUFx16f_ASAP7_75t_L}}
set test_scan_enable_hop {80 BUFx12f_ASAP7_75t_L}
set test_delay_line_cells {u_clock_ctrl.u_chain_gate.* u_clock_ctrl.u_step*}
set test_delay_line_hop {40 BUFx4f_ASAP7_75t_R}
set backend_no_gating_check {u_clock_ctrl.u_chain_gate.u_and}

# floorplan
set floorplan_site asap7sc7p5t
set floorplan_core_margin 0.54
set floorplan_block_halo 1.0
set floorplan_tap_cell TAPCELL_ASAP7_75t_L
set floorplan_tap_distance 25
# rows narrower than this, such as the slivers beside the keep-out, are dropped
set floorplan_row_min_width 4.0
set floorplan_keepout_layers {M1 M2 M3 M4 M5 M6 M7}
# group g's clock mux, fixed in the spine under column g
set floorplan_group_mux u_clock_ctrl.u_group_mux%d.u_mux

# pins: detector on the west edge and decoder on the east, both spread over the spine and a
# quarter partition either side of it; clock and test pins on the north edge over the centre bay
set floorplan_pins_west {det_*}
set floorplan_pins_east {dec_*}
set floorplan_pins_north {clk scan_clk rst_n test_mode scan_en scan_in* scan_out*}
set floorplan_pin_layers_horizontal {M4 M6}
set floorplan_pin_layers_vertical {M5 M7}
# clearance from a pin slot (the pin's centre) to the power strap pairs on its edge, which
# leaves a wire from the pin at least 0.18 um from a 0.288 um strap (flow/pnt_top/floorplan.tcl)
set floorplan_pin_strap_margin 0.2

# power grid: rails on M1 and M2, straps on M5 and M6 over the top's own regions, M7 over
# everything but the keep-out, and the M8 and M9 mesh under the bumps
set pdn_rail_pitch 0.54
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 2.16
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 4.32
set pdn_m7_width 0.544
set pdn_m7_spacing 0.192
set pdn_m7_pitch 10.8
set pdn_mesh_width 1.6
set pdn_mesh_spacing 2.4
# Bumps stand on a 50 um checkerboard, VDD and VSS alternating. Each M8 and M9 strap pair is
# centred under a row or column of bumps, and a second pair runs halfway between.
set pdn_bump_pitch 50.0
set pdn_mesh_pitch [expr {$pdn_bump_pitch / 2}]

# placement
# The clock muxes and the stagger chain's delay cells keep their size, since the stagger relies on them.
set place_dont_touch {u_clock_ctrl.u_root_mux.* u_clock_ctrl.u_group_mux*.* u_clock_ctrl.u_chain_gate.* u_clock_ctrl.u_stagger_select.* u_clock_ctrl.u_step*}
# Over the partitions only M7 is free, which the placer's congestion estimate reads as
# overflow everywhere, and its routability passes then cost six minutes for nothing.
set place_routability_driven 0
# share of the violating endpoints that repair_timing works on, for its run time
set place_repair_tns 25
# The placed top's broadcast trees are rebuilt as repeater chains (flow/common/eco_trees.tcl):
# on T14 the placement left the bank registers' trees zigzagging across the spine (bank_count[12]
# at x = 123 um reached pins at x = 89 um through an inverter at x = 432 um), which the third
# ECO round could not rebuild on the routed top without detours (run T14h2, runs/top_eco3.rst).
# The margin covers T14's loss between the global and the detailed route on those paths
# (+24.5 ps to -53.1 ps at SS) and the ideal clocks of placement.
set place_rebuild_trees 1
set place_tree_margin 100.0
# Only broadcast trees: in run T15 the rebuild gave u_in_join.latency_ok's tree of 3 leaves a
# root buffer and a chain it did not need (placed TNS -934.5 ps against -2.5 ps), so trees of
# fewer than 4 leaves or with every leaf within 150 um of the root keep their buffers. Trees
# that reach a partition's input pin with over 200 ps of slew at placement are rebuilt as well:
# the partition's views time each input for a sharp edge (flat setup read 30 ps + 0.14 of the
# pin's slew worse than the views on T14g, runs/top_eco3.rst).
set place_tree_min_leaves 4
set place_tree_min_span 150.0
set place_tree_pin_slew 200.0
set place_density 0.55
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set place_slvt_cap 0.28

