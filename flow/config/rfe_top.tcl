# ======================================================================
# rfe_top.tcl  Top flow settings by stage
# ======================================================================

set design               rfe_top
set sdc                  constraints/rfe_top.sdc

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
set vt_list              {LVT RVT SLVT}
set slvt_max_share       0.32
set dont_use             {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set clock_gate_cell      ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set blackboxes           {rfe_tile}
# Slew limit of the top's own repairs, read by its SDC (rfe_top.sdc).
# At 280 ps, ten long nets that the repairs passed on their estimates
# reached 372 to 425 ps on extracted parasitics (run S7), about 1.5 times
# the estimate: 220 ps leaves that ratio under the Liberty's 320 ps.
set flow_max_transition_ps 220
set macros               {fakeram_256x128 fakeram7_256x32}

# The tile's views by their stem: the routed tile's unless RFE_TILE_VIEWS
# names another (the Makefile's TOP_PLACE_VIEWS).
set tile_views [expr {[info exists ::env(RFE_TILE_VIEWS)] ? $::env(RFE_TILE_VIEWS) : "build/tile/9_final"}]
set blocks [list [list name rfe_tile lef $tile_views.lef \
  lib_SS ${tile_views}_SS.lib lib_TT ${tile_views}_TT.lib lib_FF ${tile_views}_FF.lib]]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_chains          {core_clk 11 ring_clk 1}
set scan_chain_max       1200

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set core_margin          1.08
set tile_channel_max     12.0
set tile_channel_min     6.0
set tile_grid            2.16
set block_halo           2.0
set macro_channel        4.0
set spine_centre_width   40.0
set south_band           12.0
# The output streams' registers and their 1,056 ports share the north band.
# At 16 um, global routing overflowed there on 1,123 of 1,685 counts (run
# R1). A band taller than about 28 um leaves cells that the placer puts
# deep in the stream fence beyond the legaliser's reach of its edge.
set north_band           28.0
set tile_west            {0 1 2 3}
set tile_east            {4 5 6 7}
set tile_west_orient     R0
set tile_east_orient     MY
set macro_west_orient    MY
set macro_east_orient    R0
set south_layers         {M5 M7}
set north_layers         {M5 M7}
# The clocks and resets stand at the spine's foot, between the two halves
# of the input stream. At the edge's ends, the clock ports' buffers were
# joined to the spine by wires over the tiles, where M7 had no room (run
# R1). The scan ports flank them: at the edge's ends, their nets to the
# tiles' scan pins rose 170 um over tile 0 or 4, or beside it, with no
# row for a repeater, and ten reached 335 to 459 ps of slew (run S6).
# The input stream's handshakes stay next to the scan ports, since at the
# edge's end s_axis_tvalid missed its budget by 96 ps (run C19).
# The bits that the splitter's control reads from the head entry, the
# keep bits and the header's first-row flag and sync byte (bits 48 to 63
# of the first word), stand next to the handshakes at the spine's foot.
# In bus order, 40 um further west, a sync bit's head register was drawn
# 250 um up the spine towards that logic and its port path missed its
# budget by 33.6 ps (head[94], run S8).
set south_pins {
  s_axis_tdata[47:0] s_axis_tdata[127:64] s_axis_tkeep s_axis_tdata[63:48]
  s_axis_tlast s_axis_tdest s_axis_tvalid s_axis_tready
  scan_in scan_en test_mode
  core_clk core_rst_n ring_clk ring_rst_n
  scan_out
  s_axis_tdata[255:128]
  ring_in_data ring_in_valid ring_out_data ring_out_valid
}
# The first half of the list is placed over the west tiles and the second
# over the east tiles, each with its handshakes next to the spine. The
# handshakes run to the skid stages in the spine, and with the ready pins
# spread along the band a repeater (wire20006) found no legal site (run
# P10).
set north_pins {
  m_axis_tdata[127:0] m_axis_tdata[255:128] m_axis_tdata[383:256] m_axis_tdata[511:384]
  m_axis_tlast[0] m_axis_tlast[1] m_axis_tlast[2] m_axis_tlast[3]
  m_axis_tvalid[0] m_axis_tvalid[1] m_axis_tvalid[2] m_axis_tvalid[3]
  m_axis_tready[0] m_axis_tready[1] m_axis_tready[2] m_axis_tready[3]
  m_axis_tready[4] m_axis_tready[5] m_axis_tready[6] m_axis_tready[7]
  m_axis_tvalid[4] m_axis_tvalid[5] m_axis_tvalid[6] m_axis_tvalid[7]
  m_axis_tlast[4] m_axis_tlast[5] m_axis_tlast[6] m_axis_tlast[7]
  m_axis_tdata[639:512] m_axis_tdata[767:640] m_axis_tdata[895:768] m_axis_tdata[1023:896]
}
# The input stream's data registers stand fixed beside their pins
# (floorplan_top.tcl, input slice): rows 4 to 7 of the south band for the
# head entry and 8 to 11 for the spare, below the tiles' halo, leaving the
# lowest rows to the port buffers. The bits that the splitter's control
# reads from the head entry stay free, next to that logic: TDEST, TKEEP,
# TLAST and the header's first-row flag and sync byte (bits 48 to 63 of
# the first word). Fixed at their pins too, their paths into the control
# came to -0.5 ps (head[92], a sync bit) and +1.2 ps (head[0], TDEST) at
# placement (runs P18 and P19), against +48.2 ps in run P17.
set input_slice_ports      {s_axis_tdata[47:0] s_axis_tdata[255:64]}
set input_slice_registers  {u_splitter.head u_splitter.spare}
set input_slice_row        4
set input_slice_stagger    4
# Each tile's block slice stands fixed beside the tile's blk_in pins
# (floorplan_top.tcl, block slices), on the nearest free sites within
# 12 um up or down: with the macro column between them, the nearest sites
# lie in the spine 19 um from the pins.
set block_slice_pins       {blk_in_data blk_in_last}
set block_slice_reach      12.0
set min_routing_layer    M2
set max_routing_layer    M7
set tap_distance         25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set rail_layers          {M1 M2}
set strap_layers         {M5 M6 M7}
set bump_layers          {M8 M9}
set bump_pitch           50.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density        0.55
set place_repair_timing  1
set slack_target         -50
