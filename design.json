{
  "top": "bolan_rrx",
  "files": [
    "rtl/est_pkg.sv",
    "rtl/est_coeffs_pkg.sv",
    "rtl/nco_coeffs_pkg.sv",
    "rtl/regen_cordic_pkg.sv",
    "rtl/rrc_table_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/atan_poly.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/control.sv",
    "rtl/corr_energy.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_lane_sum.sv",
    "rtl/corr_power.sv",
    "rtl/corr_track.sv",
    "rtl/correlator.sv",
    "rtl/ctl_counters.sv",
    "rtl/ctl_epoch.sv",
    "rtl/divider.sv",
    "rtl/est_horner.sv",
    "rtl/est_multiplier.sv",
    "rtl/estimator.sv",
    "rtl/nco.sv",
    "rtl/regen_cordic.sv",
    "rtl/regen_product.sv",
    "rtl/regenerator.sv",
    "rtl/regfile.sv",
    "rtl/report_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/rrc_filter.sv",
    "rtl/sequencer.sv",
    "rtl/sincos_poly.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_map.sv",
    "rtl/win_age.sv",
    "rtl/win_fifo.sv",
    "rtl/win_residual.sv",
    "rtl/win_stream.sv",
    "rtl/win_subtract.sv",
    "rtl/win_writer.sv",
    "rtl/window.sv",
    "rtl/window_bank.sv",
    "rtl/bolan_rrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "apb_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bolan_rrx_tb",
    "files": [
      "tb/bolan_rrx_port_checks.sv",
      "tb/bolan_rrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=timing_sweep",
      "+test=doppler",
      "+test=boundary",
      "+test=residual_paced",
      "+test=sidelobe",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=backpressure",
      "+test=apb_errors",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kochanov, VHDL models of mathematical functions based on piecewise-polynomial interpolation"
    ]
  }
}