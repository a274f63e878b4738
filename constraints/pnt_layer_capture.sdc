# pnt_layer, scan capture

source constraints/pnt_common.tcl

# test clock, which the top sends in on the clk pin, unstaggered in capture
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# test controls
# Capture: the top holds test_mode high, which opens every clock gate. scan_en is timed.
set_case_analysis 1 [get_ports test_mode]

pnt_set_port_electricals

# on-chip variation
pnt_set_derates
# The SRAM has only a typical view, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Every port is registered next to its pin, and the top takes 60% of the period up to it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set top_share [expr {0.6 * 5000}]

# reset from the top's reset pipeline (synchronous here)
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# tone stream in
set stream_in [get_ports {in_valid in_re[*] in_im[*] in_tone[*] in_sym_last in_slot_last in_skip cfg_*}]
set_input_delay {*}$outside -max $top_share $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $top_share [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# derotated stream out
set stream_out [get_ports {out_valid out_re[*] out_im[*] out_tone[*] out_sym_last out_slot_last}]
set_output_delay {*}$outside -max $top_share $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max $top_share [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# pilot sums out, phase broadcast in
set_output_delay {*}$outside -max $top_share [get_ports sum_*]
set_output_delay {*}$outside -min 0 [get_ports sum_*]
set_input_delay {*}$outside -max $top_share [get_ports bc_*]
set_input_delay {*}$outside -min 0 [get_ports bc_*]

# scan chains and their enable
set_input_delay {*}$outside -max $top_share [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $top_share [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $top_share [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
