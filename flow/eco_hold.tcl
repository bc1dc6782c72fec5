# ======================================================================
# eco_hold.tcl  Hold buffers on the routed database
# ======================================================================
# Reads the database of the threshold-swap ECO (eco.tcl) and the
# parasitics that it extracted, and puts a buffer ahead of each endpoint
# whose hold slack, at SS or FF, is still under the margin of the
# settings (eco_buffer_hold_margin, ps). These are the misses that no
# swap can mend: a hardened tile's output pin wired straight to a
# register's D pin has no cell of the top's own in between.
#
# Each buffer stands beside its endpoint. Every other cell is locked
# while the new cells are legalised, so nothing else moves. The wires of
# each net whose pins changed are destroyed, the global router routes
# those nets again incrementally, and the detailed router routes them;
# in its first three iterations it leaves every net that still has its
# wires as it is. An endpoint is taken only where its setup slack at SS
# is at least eco_buffer_setup_reserve (40 ps unless set), which covers
# a buffer's delay there.
#
# A level whose settings give no margin, or with no endpoint under it,
# passes its database through unchanged; the top's settings give none
# now. On the top (run H2, 261 buffers, 464 nets) the detailed router
# took 40 minutes an iteration over the whole die, left 966 violations
# after its 1st iteration, most of them M1 and M2 spacing, and stopped
# in its 2nd with DRT-1231 on a scan enable pin that the ECO had not
# touched.

source flow/common.tcl
# The ECO stages' own settings, where the level has them
if {[info exists ::env(RFE_ECO_SETTINGS)]} {
  source $::env(RFE_ECO_SETTINGS)
}

read_db $::env(RFE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]
set stem  [file rootname $::env(RFE_OUT)]

set margin [expr {[info exists ::env(RFE_ECO_BUFFER_MARGIN)] ? $::env(RFE_ECO_BUFFER_MARGIN)
  : [info exists eco_buffer_hold_margin] ? $eco_buffer_hold_margin : ""}]
set buffer_cell    [expr {[info exists eco_buffer_cell] ? $eco_buffer_cell : "BUFx2_ASAP7_75t_R"}]
set setup_reserve  [expr {[info exists eco_buffer_setup_reserve] ? $eco_buffer_setup_reserve : 40}]

proc write_report {values} {
  global stem
  set channel [open $stem.rpt w]
  foreach {key value} $values {
    puts $channel [format "%-22s %s" $key $value]
  }
  close $channel
  puts [exec cat $stem.rpt]
}

if {$margin eq ""} {
  puts "No hold margin for buffers in this level's settings: the database passes through"
  write_report {eco_hold_buffers 0}
  save_stage
  exit 0
}

# ----------------------------------------------------------------------
# Both corners on the swap ECO's extracted parasitics
# ----------------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]] 0]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
  foreach block_view [hard_blocks] {
    read_liberty -corner $corner [dict get $block_view lib_$corner]
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints func
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef -corner SS $::env(RFE_SPEF)
read_spef -corner FF $::env(RFE_SPEF)

# Shift paths count, scan_en's own paths don't, as in eco.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -hold  -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc slacks {} {
  return [list \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
}
lassign [slacks] setup hold_ss hold_ff
puts [format "Before: setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF)" $setup $hold_ss $hold_ff]

# ----------------------------------------------------------------------
# Endpoints under the margin, and their buffers
# ----------------------------------------------------------------------
# Times are in ps, the Liberty unit. A buffer's delay is judged on the
# timing that follows it. Its new net has no parasitics yet, so the
# judgement is short of the routed result by that wire only. An endpoint
# still under the margin takes another buffer, up to max_per_endpoint.
set max_per_endpoint [expr {[info exists eco_buffer_max_per_endpoint] ? $eco_buffer_max_per_endpoint : 3}]

# A path launched by a hardened block's output pin is held to the block
# margin (eco_buffer_block_hold_margin), any other to the general one:
# flat timing of both netlists read hold at such paths up to 7.5 ps
# worse than the top's timing on the tile's view did (runs B13 and E9).
set block_margin [expr {[info exists eco_buffer_block_hold_margin] ? $eco_buffer_block_hold_margin : $margin}]
set block_names {}
foreach block_view [hard_blocks] {
  lappend block_names [dict get $block_view name]
}

proc endpoints_under {} {
  global margin block_margin block_names
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max [expr {max($margin, $block_margin)}]]
  set names {}
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set from_block 0
    if {![get_property $start is_port]} {
      set from_block [expr {[get_property [get_cells -of_objects $start] ref_name] in $block_names}]
    }
    if {$slack < ($from_block ? $block_margin : $margin)} {
      lappend names [get_full_name [get_property $end endpoint]]
    }
  }
  return $names
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}

global_route -start_incremental

set touched  [dict create]
set buffered [dict create]
set left     [dict create]
set index 0
for {set round 1} {$round <= $max_per_endpoint} {incr round} {
  set names [endpoints_under]
  set count 0
  foreach name $names {
    if {[dict exists $left $name]} {
      continue
    }
    set pin   [get_pins $name]
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[get_property $pin is_port]} {
      puts "  $name: an output port, left to the port's own budget"
      dict set left $name port
      continue
    }
    if {$setup ne "INF" && $setup ne "" && $setup < $setup_reserve} {
      puts [format "  %s: hold %.1f ps, setup %.1f ps leaves no room for a buffer" $name $hold $setup]
      dict set left $name setup
      continue
    }
    set net   [get_nets -of_objects $pin]
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box   [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set touched [[$iterm getNet] getName] 1
    insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    dict set touched [[$iterm getNet] getName] 1
    dict incr buffered $name
    puts [format "  %s: hold %.1f ps, setup %.1f ps, buffer eco_hold_%d" $name $hold $setup $index]
    incr index
    incr count
  }
  lassign [slacks] setup hold_ss hold_ff
  puts [format "Round %d: %d buffers, setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF) without the new wires" \
    $round $count $setup $hold_ss $hold_ff]
  if {$count == 0} {
    break
  }
}
set still [llength [endpoints_under]]
puts "Endpoints buffered: [dict size $buffered], buffers: $index, left: [dict size $left], still under the margins ($margin ps, $block_margin ps after a block): $still"

if {$index == 0} {
  global_route -end_incremental
  write_report [list eco_hold_buffers 0 eco_hold_left [dict size $left]]
  save_stage
  exit 0
}

# New cells are legalised with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {net_name unused} $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "net $net_name vanished in the ECO"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"

global_route -end_incremental -congestion_report_file $stem.congestion.rpt
detailed_route -output_drc $stem.drc.rpt -verbose 1

set violations 0
if {[file exists $stem.drc.rpt]} {
  set report [open $stem.drc.rpt r]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}

write_report [list eco_hold_buffers $index eco_hold_endpoints [dict size $buffered] \
  eco_hold_left [dict size $left] eco_hold_still_under $still \
  eco_hold_nets [dict size $touched] drc_violations $violations]
save_stage
