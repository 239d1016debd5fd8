{
  "top": "dpc_lane",
  "files": [
    "rtl/dpc_sync.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_table_ram.sv",
    "rtl/dpc_delay_ram.sv",
    "rtl/dpc_input.sv",
    "rtl/dpc_tap_bank.sv",
    "rtl/dpc_fir.sv",
    "rtl/dpc_polar_lane.sv",
    "rtl/dpc_polar.sv",
    "rtl/dpc_unwrap.sv",
    "rtl/dpc_delay_line.sv",
    "rtl/dpc_farrow.sv",
    "rtl/dpc_output.sv",
    "rtl/dpc_ring_node.sv",
    "rtl/dpc_handshake.sv",
    "rtl/dpc_config.sv",
    "rtl/dpc_mbist.sv",
    "rtl/dpc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
    "top": "dpc_lane_tb",
    "files": [
      "tb/dpc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ring",
      "+test=bist",
      "+test=stop_start",
      "+test=gaps",
      "+test=phase_edges",
      "+test=cell_edges",
      "+test=delays",
      "+test=saturation",
      "+test=resets",
      "+test=bist_fault +sram_fault=u_polar.g_lane5:151:17:0,u_ram_high:85:40:1 +bist_pass=1DF"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
