{
  "top": "rfe_tile",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_header_parser.sv",
    "rtl/rfe_plane_decoder.sv",
    "rtl/rfe_sample_store.sv",
    "rtl/rfe_window_network.sv",
    "rtl/rfe_demosaic_lane.sv",
    "rtl/rfe_halo_port.sv",
    "rtl/rfe_pixel_out.sv",
    "rtl/rfe_ring_node.sv",
    "rtl/rfe_tile_control.sv",
    "rtl/rfe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfe_tile_tb",
    "files": [
      "tb/rfe_tile_tb*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=pressure",
      "+test=escapes",
      "+test=edges",
      "+test=errors",
      "+test=resets",
      "+test=ring",
      "+test=standby",
      "+test=widths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/rfe_tile.tcl",
    "sdc": [
      "constraints/rfe_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
