# ======================================================================
# rfe_top.sdc  Top constraints, func and shift modes
# ======================================================================

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rfe_top.sdc: unknown mode $mode"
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
# Functional capture: scan shift, the tile gates' test enable and the
# reset synchronizer bypass are off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Scan shift: every scan flop takes SI, clock gates are held open and the
# reset ports reach the flops through the synchronizer bypass.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The flow's stages repair slew to a limit of their own below the
# Liberty's 320 ps, which its settings give as flow_max_transition_ps:
# eight long nets that the routing stage's repair passed on its estimates
# reached up to 453 ps on extracted parasitics (run S5). Sign-off reads
# this file without that setting and holds the Liberty's limit.
if {[info exists ::flow_max_transition_ps]} {
  set_max_transition $::flow_max_transition_ps [current_design]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The halo macros have a typical view only, so they are derated 10% each way
set halo_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $halo_macros
set_timing_derate -late  -cell_delay 1.10 $halo_macros

# ----------------------------------------------------------------------
# Stream interfaces (core_clk)
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set stream_inputs  [get_ports {s_axis_tdata s_axis_tkeep s_axis_tvalid s_axis_tlast s_axis_tdest}]
set stream_ready   [get_ports s_axis_tready]
set output_streams [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}]
set output_ready   [get_ports m_axis_tready]

if {$mode eq "func"} {
  set stream_input_delay 500
  set port_delay         550
} else {
  set stream_input_delay 4000
  set port_delay         4000
}
set_input_delay  {*}$core_outside -max $stream_input_delay $stream_inputs
set_input_delay  {*}$core_outside -min 0                   $stream_inputs
set_output_delay {*}$core_outside -max $port_delay         $stream_ready
set_output_delay {*}$core_outside -min 0                   $stream_ready
set_output_delay {*}$core_outside -max $port_delay         $output_streams
set_output_delay {*}$core_outside -min 0                   $output_streams
# The flow's stages time the ready port with a margin of their own,
# which its settings give as flow_ready_margin_ps: the port reaches the
# enables of the output streams' gate copies, whose clock comes about
# 200 ps ahead of the registers' mean that the port's delay counts from,
# and those paths lost 27 to 50 ps from the clock tree stage's estimates
# to the routed database (runs C27, R13, E8, S9). Sign-off reads this
# file without that setting and holds the budget above.
set ready_delay $port_delay
if {[info exists ::flow_ready_margin_ps] && $mode eq "func"} {
  set ready_delay [expr {$port_delay + $::flow_ready_margin_ps}]
}
set_input_delay  {*}$core_outside -max $ready_delay        $output_ready
set_input_delay  {*}$core_outside -min 0                   $output_ready

# ----------------------------------------------------------------------
# Scan (core_clk, ring chains on ring_clk)
# ----------------------------------------------------------------------
# Tile t's chain c enters at scan_in[9t + c]. The last chain of each tile
# and the top's own last chain hold ring_clk flops, so their ports are
# timed with the ring interface below.
set tile_cells  [get_cells -filter "ref_name == rfe_tile"]
set scan_count  [llength [get_ports scan_in*]]
set tile_chains [expr {[llength [get_pins -of_objects $tile_cells -filter "name =~ scan_in*"]] / max(1, [llength $tile_cells])}]
set ring_chains [list [expr {$scan_count - 1}]]
for {set tile 0} {$tile < [llength $tile_cells]} {incr tile} {
  lappend ring_chains [expr {$tile_chains * $tile + $tile_chains - 1}]
}
set scan_input_names  {scan_en test_mode}
set scan_output_names {}
set ring_scan_names   {}
for {set chain 0} {$chain < $scan_count} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_input_names  "scan_in\[$chain\]"
    lappend scan_output_names "scan_out\[$chain\]"
  }
}
set scan_inputs  [get_ports $scan_input_names]
set scan_outputs [get_ports $scan_output_names]

set_input_delay  {*}$core_outside -max $port_delay $scan_inputs
set_input_delay  {*}$core_outside -min 0           $scan_inputs
set_output_delay {*}$core_outside -max $port_delay $scan_outputs
set_output_delay {*}$core_outside -min 0           $scan_outputs

# The tester samples scan_out only in scan shift, with scan_en at 1 and
# core_clk at 100 MHz, and nothing inside the block reads the port
# (integration notes, section 2). In func a scan output carries the last
# flop of its chain, whose value no receiver takes, so its setup path is
# false there; shift times the same paths at 10 ns. The hold check stays,
# as for every clocked port. A north tile's chain runs about 650 um to
# its port at the south edge.
if {$mode eq "func"} {
  set_false_path -setup -to $scan_outputs
}

# In func, scan_en is held at 0, so no scan flop captures SI, and a scan
# input reaches only SI pins (and the tiles' scan pins below). Its setup
# path to a chain's first flop is false there, and shift times it at 10 ns.
# The stitcher orders a chain for its length, and the first flop of the
# north chain stands about 650 um from its port (run C20). Hold stays
# checked.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
}

# The tiles' timing views check their scan data pins whatever scan_en is.
# In func, scan_en is held at 0 and no scan flop in a tile captures SI,
# as the tile's own func timing shows (no endpoint from scan_in). These
# paths are timed in shift.
# With the tile read as its timing view the pins are endpoints, and in a
# flat netlist of both levels they are hierarchical pins.
if {$mode eq "func"} {
  set tile_scan_pins [get_pins -of_objects $tile_cells -filter "name =~ scan_in*"]
  if {[llength [get_lib_cells -quiet */rfe_tile]] > 0} {
    set_false_path -to $tile_scan_pins
  } else {
    set_false_path -through $tile_scan_pins
  }
}

# ----------------------------------------------------------------------
# Ring interface (ring_clk)
# ----------------------------------------------------------------------
# The ring ports keep the tile's ring budget of 4 ns in both modes.
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports [concat ring_in_data ring_in_valid [lsearch -all -inline $ring_scan_names scan_in*]]]
set ring_outputs [get_ports [concat ring_out_data ring_out_valid [lsearch -all -inline $ring_scan_names scan_out*]]]

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# In func the reset ports assert asynchronously and are released through
# the two-stage synchronizers, so the port is bounded to one core_clk
# period without a hold check. In shift the synchronizers are bypassed
# and each reset port is an ordinary input of its own clock.
if {$mode eq "func"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
  # An asynchronous assertion has no hold relation to either clock.
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
} else {
  set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0    [get_ports core_rst_n]
  set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0    [get_ports ring_rst_n]
}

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
