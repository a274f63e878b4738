# pnt_layer, for its timing views at the top

# One view serves every mode at the top, so we hold no test control by case analysis and the
# view keeps both the functional and the scan arcs. No driving cell on clk: write_timing_model
# would count it into every arc. Derates and uncertainty are the top's own.
create_clock -name clk -period 888.8 [get_ports clk]
set_load 4 [all_outputs]
