# Derates and port electricals shared by every mode of both levels (ps, fF)

proc pnt_set_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# Every input, clocks included, sees the chip's port driver and every output its load.
proc pnt_set_port_electricals {} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
}
