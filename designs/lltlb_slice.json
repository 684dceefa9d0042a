{
  "top": "lltlb_slice",
  "files": [
    "rtl/lltlb_slice.v",
    "rtl/lltlb_slice_bist.v",
    "rtl/lltlb_slice_compare.v",
    "rtl/lltlb_slice_fill.v",
    "rtl/lltlb_slice_input_buffer.v",
    "rtl/lltlb_slice_inv.v",
    "rtl/lltlb_slice_mmt.v",
    "rtl/lltlb_slice_mmt_entry.v",
    "rtl/lltlb_slice_pipe.v",
    "rtl/lltlb_slice_plru.v",
    "rtl/lltlb_slice_response.v",
    "rtl/lltlb_slice_walk.v",
    "rtl/lltlb_slice_way.v",
    "rtl/lltlb_sram.v",
    "rtl/lltlb_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lltlb_tb",
    "files": [
      "rtl/lltlb_clock_mux.v",
      "rtl/lltlb_column_fifo.v",
      "rtl/lltlb_core_egress.v",
      "rtl/lltlb_core_ingress.v",
      "rtl/lltlb_ctrl.v",
      "rtl/lltlb_ctrl_bist.v",
      "rtl/lltlb_ctrl_counter.v",
      "rtl/lltlb_ctrl_fabric.v",
      "rtl/lltlb_ctrl_receive.v",
      "rtl/lltlb_ctrl_regs.v",
      "rtl/lltlb_fill_port.v",
      "rtl/lltlb_fill_stage.v",
      "rtl/lltlb_idle_monitor.v",
      "rtl/lltlb_order_fifo.v",
      "rtl/lltlb_request_arbiter.v",
      "rtl/lltlb_request_mux.v",
      "rtl/lltlb_reset_sync.v",
      "rtl/lltlb_round_robin.v",
      "rtl/lltlb_sequencer.v",
      "rtl/lltlb_sync2.v",
      "rtl/lltlb_test_ctrl.v",
      "rtl/lltlb_top.v",
      "rtl/lltlb_two_entry_fifo.v",
      "rtl/lltlb_walk_port.v",
      "rtl/lltlb_walk_stage.v",
      "model/lltlb_ref_pkg.sv",
      "tb/lltlb_tb.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/asap7_cells.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=throughput +seed=1",
      "+test=random +seed=2",
      "+test=latency +seed=3",
      "+test=workload +seed=4",
      "+test=misses +seed=5",
      "+test=shootdown +then=completion_order +seed=6",
      "+test=races +seed=12",
      "+test=credits +seed=7",
      "+test=ahb +then=ahb_reset +seed=8",
      "+test=bist +seed=9",
      "+test=resets +seed=10",
      "+test=reset_sweep +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lltlb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/lltlb_slice.tcl",
    "sdc": [
      "constraints/lltlb_slice/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
