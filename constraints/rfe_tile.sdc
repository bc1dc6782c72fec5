# ======================================================================
# rfe_tile.sdc  Tile constraints, func and shift modes
# ======================================================================

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rfe_tile.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
if {$mode eq "func"} {
  set core_period 1000
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional capture: scan shift and test bypasses are off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Scan shift: every scan flop takes SI and the unit clock gates are held open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# Views for the top are written with ideal drivers, because the abstract
# would otherwise carry the port buffer inside every arc.
if {!([info exists ::rfe_ideal_drivers] && $::rfe_ideal_drivers)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------
# Core interface (core_clk)
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Chains 0 to 7 hold core_clk flops and the last chain the ring_clk flops
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]

set core_input_names {
  blk_in_data blk_in_valid blk_in_last
  core_rst_n
  halo_rd_data halo_rd_valid
  halo_wr_ready
  pix_out_ready
  scan_en test_mode
}
set core_output_names {
  blk_in_ready
  halo_rd_ready halo_rd_restart
  halo_wr_data halo_wr_valid halo_wr_last
  pix_out_data pix_out_valid pix_out_last
  tile_idle
}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_input_names  "scan_in\[$chain\]"
  lappend core_output_names "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_input_names]
set core_outputs [get_ports $core_output_names]

if {$mode eq "func"} {
  set core_input_delay  400
  set core_output_delay 450
} else {
  set core_input_delay  4000
  set core_output_delay 4000
}
set_input_delay  {*}$core_outside -max $core_input_delay  $core_inputs
set_input_delay  {*}$core_outside -min 0                  $core_inputs
set_output_delay {*}$core_outside -max $core_output_delay $core_outputs
set_output_delay {*}$core_outside -min 0                  $core_outputs

# ----------------------------------------------------------------------
# Ring interface (ring_clk)
# ----------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports [list ring_in_data ring_in_valid ring_rst_n "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out_data ring_out_valid ring_pending "scan_out\[$ring_chain\]"]]

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------
# The clocks are asynchronous. Configuration and status cross as held
# buses behind toggle synchronizers, so each path is bounded to one
# core_clk period of 1000 ps (launch to capture, without clock latency)
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
