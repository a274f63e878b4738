# pnt_top, scan capture

source constraints/pnt_common.tcl

# test clock, unstaggered
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test controls
# Capture: the tester holds test_mode high, so the root mux passes scan_clk and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Capture: scan_en is timed, but it and test_mode change only after scan_clk has been low for
# 10 ns, when the stagger chain is empty, so the group muxes stay at bypass through a capture.
set_case_analysis 0 [get_pins u_clock_ctrl.u_stagger_select.u_and/Y]
# The stagger chain's gate (root clock and scan_en) would get an inferred clock-gating check,
# which scan_en cannot meet with its port budget while scan_clk is high. In capture the chain's
# taps reach only the unselected inputs of those muxes, so no register takes its clock through
# the gate. The scan bench checks the 10 ns rule (tests/scan/scan_shifter.sv).
set_disable_inferred_clock_gating [get_cells u_clock_ctrl.u_chain_gate.u_and]

pnt_set_port_electricals
pnt_set_derates

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports, with scan_en timed as one of them
set scan_in [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 2000 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Stream ports keep their functional figures on the test clock, as capture takes them.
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
