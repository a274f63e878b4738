# pnt_layer settings, by stage

# design
set design_top pnt_layer
set design_macros {fakeram_256x64}
set design_blocks {}
set design_sdc constraints/pnt_layer_func.sdc

# synthesis
set synth_blackboxes {}
# No kept hierarchy: keeping the datapath units gained 17 ps before placement for 20% more cells.
set synth_keep_modules {}
set synth_abc_target_ps 700
# ABC maps to LVT alone, and the resizer moves critical cells to SLVT after placement under
# the 28% cap. Given every flavour in a trial, ABC put 42% of the cells on SLVT.
set synth_flavours {L}

# routing layers
set route_bottom_layer M2
set route_top_layer M6
set supply_pin_layer M6

# floorplan
# The core is sized from the synthesized area. Repair and the clock tree add 12 to 13% to the
# cells, and the routed partition should then stand at 54% (cells, taps and macros over core).
# At 0.13 run L8 routed at 53.7%, its cells having grown about 12%. ABC's delay mapping moves
# the synthesized area by a few percent with any change of the RTL: a trial of the mended RTL
# gave 6,058 um2 with scan flops (5,856 for L8), for which 0.13 would have made the die
# 19,694 um2, over the 19,600 that the outline allows. At 0.11 the core is sized for about
# 54.3% at L8's growth.
set floorplan_utilization 0.54
set floorplan_growth 0.11
set floorplan_site asap7sc7p5t
# Two rows between core and die on the north and south edges: the north one keeps the supply
# straps clear of the pins, and the south one leaves room for the vias of the lowest rail.
set floorplan_core_margin 0.54
# Outline steps: two rows up, so that a mirrored copy keeps its rails, and 8 sites across
set floorplan_step_y 0.54
set floorplan_step_x 0.432

# SRAMs in one row along the south edge, each with its pin channel on the west
set floorplan_sram_channel_min 4.0
# on the M4 track grid, so that the SRAM pins sit on tracks
set floorplan_sram_step_y 0.048
set floorplan_sram_first *residue*

# pins: all on the north edge, in three groups from west to east
set floorplan_pin_layer M5
set floorplan_pins_west {in_* cfg_*}
set floorplan_pins_centre {clk rst_n test_mode scan_en scan_in* scan_out* sum_* bc_*}
set floorplan_pins_east {out_*}

# taps
set floorplan_tap_cell TAPCELL_ASAP7_75t_L
set floorplan_tap_distance 25
set floorplan_macro_halo 2.0

# power grid: rails on M1 and M2, straps on M5 and M6, and the M6 straps are the pins
set pdn_rail_pitch 0.54
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 2.16
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 4.32

# placement
set place_dont_touch {}
# The routability passes found 0.6% of the tiles over capacity and cost two minutes, so they are off.
set place_routability_driven 0
# share of the violating endpoints that repair_timing works on, for its run time
set place_repair_tns 25
set place_density 0.55
# SLVT stays open to the resizer, which takes it only on critical paths, far under the 28% cap.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set place_slvt_cap 0.28

# test nets, in the tree stage
# scan_en's tree is built again by location, as at the top: leaves over at most 24 SE pins
# within 20 um, branches over 8 leaves within 80 um, then over 8 branches within 200 um. Built
# by repair_design, run L11's tree ended in a BUFx24 over 62 SE pins along the north edge, 41 um
# from the farthest, which read 320.3 ps at FF after the detailed route against its 320 ps
# limit (134 ps on the placement estimate, 223 ps on the global route's).
set test_scan_enable_levels {{20 24 BUFx6f_ASAP7_75t_L} {80 8 BUFx12f_ASAP7_75t_L} {200 8 BUFx16f_ASAP7_75t_L}}
set test_scan_enable_hop {80 BUFx12f_ASAP7_75t_L}
