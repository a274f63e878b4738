{
  "top": "pnt_top",
  "files": [
    "rtl/pnt_clock_mux.sv",
    "rtl/pnt_clock_and.sv",
    "rtl/pnt_delay_line.sv",
    "rtl/pnt_sync.sv",
    "rtl/pnt_clock_ctrl.sv",
    "rtl/pnt_port_in.sv",
    "rtl/pnt_in_join.sv",
    "rtl/pnt_carry_save.sv",
    "rtl/pnt_cfg_parser.sv",
    "rtl/pnt_pool.sv",
    "rtl/pnt_port_out.sv",
    "rtl/pnt_clock_gate.sv",
    "rtl/pnt_pilot_gen.sv",
    "rtl/pnt_pilot_select.sv",
    "rtl/pnt_in_stage.sv",
    "rtl/pnt_qpsk_strip.sv",
    "rtl/pnt_cordic_vector.sv",
    "rtl/pnt_sram_256x64.sv",
    "rtl/pnt_residue_store.sv",
    "rtl/pnt_regress.sv",
    "rtl/pnt_symbol_buffer.sv",
    "rtl/pnt_phase_queue.sv",
    "rtl/pnt_rotator.sv",
    "rtl/pnt_cmul.sv",
    "rtl/pnt_out_stage.sv",
    "rtl/pnt_layer.sv",
    "rtl/pnt_lockup_latch.sv",
    "rtl/pnt_scan_retime.sv",
    "rtl/pnt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pnt_top_tb",
    "files": [
      "tb/pnt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_short",
      "+test=bank_switch",
      "+test=wrap180",
      "+test=dense",
      "+test=stall",
      "+test=stall +seed=3",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=cfg_errors",
      "+test=rotate",
      "+test=strip_corner,mask_stall,phase180,phase180_idle,ready_toggle,short_first,phase_steps,reset_residue,slope_backlog,wide_slope,reset_slope,two_pilot_slope,far_pilot,idle_return,idle_slope,far_pilots,pause_step"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pnt_model.py",
  "macros": [
    "fakeram_256x64",
    "pnt_layer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnt_top/settings.tcl",
    "sdc": [
      "constraints/pnt_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
