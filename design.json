{
  "top": "entiat_apc",
  "files": [
    "rtl/apc_numerics_pkg.sv",
    "rtl/apc_solver_schedule_pkg.sv",
    "rtl/apc_beam_dist.sv",
    "rtl/apc_clock_gate.sv",
    "rtl/apc_clock_mux.sv",
    "rtl/apc_cmac.sv",
    "rtl/apc_covariance.sv",
    "rtl/apc_covariance_noise.sv",
    "rtl/apc_covariance_normalize.sv",
    "rtl/apc_elem_pipe.sv",
    "rtl/apc_ingress.sv",
    "rtl/apc_lane.sv",
    "rtl/apc_matrix_store.sv",
    "rtl/apc_power.sv",
    "rtl/apc_reciprocal.sv",
    "rtl/apc_regs.sv",
    "rtl/apc_reset_sync.sv",
    "rtl/apc_result_merge.sv",
    "rtl/apc_result_pack.sv",
    "rtl/apc_sequencer.sv",
    "rtl/apc_solver.sv",
    "rtl/apc_solver_program.sv",
    "rtl/apc_sram_256x64.sv",
    "rtl/apc_sync.sv",
    "rtl/apc_test_clocks.sv",
    "rtl/apc_top_beam_slice.sv",
    "rtl/apc_top_column_stage.sv",
    "rtl/apc_top_control_stage.sv",
    "rtl/apc_top_merge_slot.sv",
    "rtl/entiat_apc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "entiat_apc_tb",
    "files": [
      "tb/entiat_apc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload +pulses=1",
      "+test=regs",
      "+test=commit",
      "+test=rst_core",
      "+test=rst_reg",
      "+test=backpressure",
      "+test=elem",
      "+test=cases",
      "+test=twopulse",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/apc_top_model.py",
  "macros": [
    "fakeram_256x64",
    "apc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/entiat_apc/config.mk",
    "sdc": [
      "constraints/entiat_apc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
