{
  "top": "qrd_tile",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_arith_pkg.sv",
    "rtl/qrd_sched_pkg.sv",
    "rtl/qrd_angle_rotator.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_gain_comp.sv",
    "rtl/qrd_norm16.sv",
    "rtl/qrd_phase_rotator.sv",
    "rtl/qrd_projection_lane.sv",
    "rtl/qrd_rotation_cell.sv",
    "rtl/qrd_tile.sv",
    "rtl/qrd_vectoring_cell.sv",
    "rtl/qrd_vectoring_group.sv",
    "rtl/qrd_vectoring_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.44,
      "target_ns": 7.44
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "qrd_tb",
    "files": [
      "rtl/qrd_pkg.sv",
      "rtl/qrd_arith_pkg.sv",
      "rtl/qrd_sched_pkg.sv",
      "rtl/qrd_angle_rotator.sv",
      "rtl/qrd_bank_controller.sv",
      "rtl/qrd_clock_gate.sv",
      "rtl/qrd_feeder.sv",
      "rtl/qrd_front_end.sv",
      "rtl/qrd_gain_comp.sv",
      "rtl/qrd_norm16.sv",
      "rtl/qrd_phase_rotator.sv",
      "rtl/qrd_projection_lane.sv",
      "rtl/qrd_reset_sync.sv",
      "rtl/qrd_ring_crossing.sv",
      "rtl/qrd_ring_node.sv",
      "rtl/qrd_rotation_cell.sv",
      "rtl/qrd_sram_1p_wrapper.sv",
      "rtl/qrd_sram_2p_wrapper.sv",
      "rtl/qrd_sync.sv",
      "rtl/qrd_test_clock_mux.sv",
      "rtl/qrd_tile.sv",
      "rtl/qrd_top.sv",
      "rtl/qrd_vectoring_cell.sv",
      "rtl/qrd_vectoring_group.sv",
      "rtl/qrd_vectoring_step.sv",
      "rtl/qrd_window_buffer.sv",
      "tb/qrd_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_tile[0].u_tile",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=single_carrier",
      "+test=boundary +seed=3",
      "+test=overwrite +seed=4",
      "+test=downdate +seed=5",
      "+test=backpressure +seed=6",
      "+test=reset_clk +seed=7",
      "+test=reset_ring +seed=8 +ring_period_ns=50.37",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2 +ring_period_ns=50.13",
      "+test=reset_both +seed=3 +ring_period_ns=50.29",
      "+test=ring +seed=9 +period_ns=14.3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/qrd_tile/setup.tcl",
    "sdc": [
      "constraints/qrd_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
