# pnt_top, for its timing views at the chip level

# One view serves every mode, so we hold no test control by case analysis: the root mux
# passes either clock, and the view keeps the functional and the scan arcs. No driving cell on
# the clock ports, which write_timing_model would count into every arc.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group clk -group scan_clk
set_load 4 [all_outputs]
