# pnt_top, scan shift

source constraints/pnt_common.tcl

# test clock and the four staggered group clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
# Group g (layers g and g+4) shifts on the tap after step g+1 of the stagger chain, which its
# mux passes in shift. These are the only clocks on inner pins.
foreach group {0 1 2 3} {
  create_generated_clock -name scan_clk_g$group -combinational -source [get_ports scan_clk] \
    [get_pins u_clock_ctrl.u_group_mux$group.u_mux/Y]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Shift: the tester holds test_mode high, so the root mux passes scan_clk and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Shift: the tester holds scan_en high, so every scan flop takes SI and the group muxes take the stagger taps.
set_case_analysis 1 [get_ports scan_en]

pnt_set_port_electricals
pnt_set_derates

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan ports enter and leave through registers on the undelayed edge, which climb to and
# return from each partition's group, so every scan port is timed against scan_clk.
set_input_delay {*}$outside -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Stream ports keep their functional figures on the test clock, as they still reach registers.
set detector_in [get_ports {det_valid[*] det_re[*] det_im[*] det_tone[*] det_sym_last[*] det_slot_last[*]}]
set_input_delay {*}$outside -max 400 $detector_in
set_input_delay {*}$outside -min 0 $detector_in
set_output_delay {*}$outside -max 355 [get_ports det_ready[*]]
set_output_delay {*}$outside -min 0 [get_ports det_ready[*]]
set decoder_out [get_ports {dec_valid[*] dec_re[*] dec_im[*] dec_tone[*] dec_sym_last[*] dec_slot_last[*]}]
set_output_delay {*}$outside -max 355 $decoder_out
set_output_delay {*}$outside -min 0 $decoder_out
set_input_delay {*}$outside -max 400 [get_ports dec_ready[*]]
set_input_delay {*}$outside -min 0 [get_ports dec_ready[*]]

# reset
# rst_n is asynchronous at the pin and enters through the two-flop synchronizer, so we bound
# its delay to one period, from an arrival at the clock edge, and leave out the hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous at the pin: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# staggered groups
# In shift every scan flop takes SI. The functional paths from the top, on the undelayed edge,
# into a partition on its group's later edge end at the D pins of its port registers, which take
# nothing. The scan paths into a partition enter at scan_in and stay timed.
set_false_path -from [get_clocks scan_clk] \
  -to [get_pins {u_layer*/rst_n u_layer*/in_valid u_layer*/in_re[*] u_layer*/in_im[*] u_layer*/in_tone[*] u_layer*/in_sym_last u_layer*/in_slot_last u_layer*/in_skip u_layer*/cfg_* u_layer*/out_ready u_layer*/bc_*}]
# For the same reason, the functional paths out of a partition into the top's registers on the
# undelayed edge end at D pins that take nothing. The scan paths leave at scan_out and stay timed.
set_false_path -through [get_pins {u_layer*/in_ready u_layer*/out_valid u_layer*/out_re[*] u_layer*/out_im[*] u_layer*/out_tone[*] u_layer*/out_sym_last u_layer*/out_slot_last u_layer*/sum_*}] \
  -to [get_clocks scan_clk]
