{
  "top": "frm_lane",
  "files": [
    "rtl/frm_sync2.sv",
    "rtl/frm_rst_sync.sv",
    "rtl/frm_clk_gate.sv",
    "rtl/frm_clk_mux.sv",
    "rtl/frm_scan_clk_sel.sv",
    "rtl/frm_ring_node.sv",
    "rtl/frm_line_fifo.sv",
    "rtl/frm_framer.sv",
    "rtl/frm_descrambler.sv",
    "rtl/frm_mfas.sv",
    "rtl/frm_expander.sv",
    "rtl/frm_slice.sv",
    "rtl/frm_lane_ring.sv",
    "rtl/frm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_lf",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ck_ls",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "ck_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "ck_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_lane_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frm_tb",
    "files": [
      "rtl/frm_sram_64x64.sv",
      "rtl/frm_rbuf.sv",
      "rtl/frm_wr_ctrl.sv",
      "rtl/frm_align_ctrl.sv",
      "rtl/frm_release.sv",
      "rtl/frm_odu_out.sv",
      "rtl/frm_top_ring.sv",
      "rtl/frm_top.sv",
      "tb/frm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=func600",
      "+test=unequipped800",
      "+test=frame_loss",
      "+test=skew",
      "+test=ready_stall",
      "+test=map_change",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=cadence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/frm_lane/setup.tcl",
    "sdc": [
      "constraints/frm_lane/FUNC800.sdc",
      "constraints/frm_lane/FUNC600.sdc",
      "constraints/frm_lane/SCAN_SHIFT.sdc"
    ]
  },
  "goal": {
    "figure": "bench_odu_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
