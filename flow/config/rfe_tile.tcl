# ======================================================================
# rfe_tile.tcl  Tile flow settings by stage
# ======================================================================

set design               rfe_tile
set sdc                  constraints/rfe_tile.sdc

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
set vt_list              {LVT RVT SLVT}
set slvt_max_share       0.32
set dont_use             {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set clock_gate_cell      ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set blackboxes           {}
set macros               {}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_chains          {core_clk 8 ring_clk 1}
set scan_chain_max       1200

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set utilization          0.56
set aspect_ratio         2.0
set core_margin          1.08
set pin_edge             east
set pin_layers           {M4 M6}
set pin_order {
  ring_in_data ring_in_valid
  blk_in_data blk_in_valid blk_in_last blk_in_ready
  core_clk core_rst_n ring_clk ring_rst_n
  halo_rd_data halo_rd_valid halo_rd_ready halo_rd_restart
  halo_wr_data halo_wr_valid halo_wr_last halo_wr_ready
  pix_out_data pix_out_valid pix_out_last pix_out_ready
  tile_idle ring_pending
  scan_en test_mode scan_in scan_out
  ring_out_data ring_out_valid
}
set min_routing_layer    M2
set max_routing_layer    M6
set tap_distance         25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set rail_layers          {M1 M2}
set strap_layers         {M5 M6}
set supply_pin_layer     M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density        0.62
set slack_target         -50
set place_repair_timing  0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The window keeps every register within 60 ps at SS on placement
# parasitics, which leaves 20 ps of the specification's 80 ps skew limit
# for extraction.
set cts_after_tree          flow/tile_clock_balance.tcl
set clock_pad_cell          BUFx2_ASAP7_75t_L
set clock_pad_step_ps       23.0
set clock_pad_passes        5
set clock_balance_window_ps 30.0
set clock_balance_reach_um  25.0
