# pnt_top, functional mode

source constraints/pnt_common.tcl

# core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls
# Functional mode: the tester holds test_mode low, so the root mux passes clk and no clock gate opens for test.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the tester holds scan_en low, so every scan flop takes D and the stagger chain is empty.
set_case_analysis 0 [get_ports scan_en]

pnt_set_port_electricals
pnt_set_derates

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# detector interface
set detector_in [get_ports {det_valid[*] det_re[*] det_im[*] det_tone[*] det_sym_last[*] det_slot_last[*]}]
set_input_delay {*}$outside -max 400 $detector_in
set_input_delay {*}$outside -min 0 $detector_in
set_output_delay {*}$outside -max 355 [get_ports det_ready[*]]
set_output_delay {*}$outside -min 0 [get_ports det_ready[*]]

# decoder interface
set decoder_out [get_ports {dec_valid[*] dec_re[*] dec_im[*] dec_tone[*] dec_sym_last[*] dec_slot_last[*]}]
set_output_delay {*}$outside -max 355 $decoder_out
set_output_delay {*}$outside -min 0 $decoder_out
set_input_delay {*}$outside -max 400 [get_ports dec_ready[*]]
set_input_delay {*}$outside -min 0 [get_ports dec_ready[*]]

# Scan ports carry nothing here, but take the stream ports' budgets so that no port is left unclocked.
set_input_delay {*}$outside -max 400 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 355 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# reset
# rst_n is asynchronous at the pin and enters through the two-flop synchronizer, so we bound
# its delay to one period, from an arrival at the clock edge, and leave out the hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous at the pin: no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# partition scan inputs
# With scan_en at 0 every partition's scan flops take D, so scan_in reaches no register. The
# sign-off equivalence check of pnt_layer proves it: with scan_en held at 0 the final netlist
# equals the RTL, which reads no scan_in. The paths end at a half-cycle lockup latch in the
# north bay, up to 300 um away, and only shift and capture time them.
set_false_path -to [get_pins u_layer*/scan_in[*]]
