{
  "top": "r2m_lane",
  "files": [
    "rtl/r2m_pkg.sv",
    "rtl/r2m_clock_gate.sv",
    "rtl/r2m_ring_stop.sv",
    "rtl/r2m_pack.sv",
    "rtl/r2m_eject_buffer.sv",
    "rtl/r2m_inject_buffer.sv",
    "rtl/r2m_unpack.sv",
    "rtl/r2m_credit.sv",
    "rtl/r2m_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ring",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mesh",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_ring_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_mesh_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "r2m_tb",
    "files": [
      "rtl/r2m_pkg.sv",
      "rtl/r2m_clock_mux.sv",
      "rtl/r2m_sync.sv",
      "rtl/r2m_sram_64x256.sv",
      "rtl/r2m_phase_copy.sv",
      "rtl/r2m_lane_retime.sv",
      "rtl/r2m_queue.sv",
      "rtl/r2m_transit_queue.sv",
      "rtl/r2m_route_table.sv",
      "rtl/r2m_alloc.sv",
      "rtl/r2m_xbar_tap.sv",
      "rtl/r2m_xbar_end_tap.sv",
      "rtl/r2m_xbar.sv",
      "rtl/r2m_mesh_port.sv",
      "rtl/r2m_apb.sv",
      "rtl/r2m_clock_div.sv",
      "rtl/r2m_top.sv",
      "model/fakeram7_64x256.sv",
      "tb/r2m_bench_pkg.sv",
      "model/r2m_model_pkg.sv",
      "model/r2m_lane_model_pkg.sv",
      "model/r2m_stop_model_pkg.sv",
      "tb/r2m_scoreboard.sv",
      "tb/r2m_ring_agent.sv",
      "tb/r2m_mesh_router.sv",
      "tb/r2m_apb_master.sv",
      "tb/r2m_sequences.sv",
      "tb/r2m_tests_traffic.sv",
      "tb/r2m_tests_control.sv",
      "tb/r2m_tests_corners.sv",
      "tb/r2m_tests_edges.sv",
      "tb/r2m_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=workload_r4",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ratio",
      "+test=shared_class",
      "+test=transit_lists",
      "+test=inject_limit",
      "+test=packing",
      "+test=refusals",
      "+test=registers",
      "+test=sync_and_links"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/r2m_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/r2m_lane_func_r2.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
