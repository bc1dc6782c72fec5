{
  "top": "rfe_top",
  "files": [
    "rtl/rfe_pkg.sv",
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_reset_sync.sv",
    "rtl/rfe_header_parser.sv",
    "rtl/rfe_plane_decoder.sv",
    "rtl/rfe_sample_store.sv",
    "rtl/rfe_window_network.sv",
    "rtl/rfe_demosaic_lane.sv",
    "rtl/rfe_halo_port.sv",
    "rtl/rfe_pixel_out.sv",
    "rtl/rfe_ring_node.sv",
    "rtl/rfe_tile_control.sv",
    "rtl/rfe_tile.sv",
    "rtl/rfe_stream_splitter.sv",
    "rtl/rfe_halo_controller.sv",
    "rtl/rfe_halo_ram.sv",
    "rtl/rfe_link_slice.sv",
    "rtl/rfe_output_stream.sv",
    "rtl/rfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rfe_top_tb",
    "files": ["tb/rfe_top_tb*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=edges", "+test=stalls", "+test=video", "+test=ring",
                 "+test=resets", "+test=keep", "+test=errors", "+test=codes",
                 "+test=phases", "+test=flags", "+test=crossings"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "rfe_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/config/rfe_top.tcl", "sdc": ["constraints/rfe_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
