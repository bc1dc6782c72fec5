# ======================================================================
# route.tcl  Global and detailed routing with hold repair
# ======================================================================

source flow/common.tcl

# ----------------------------------------------------------------------
# Database and both corners
# ----------------------------------------------------------------------
read_db $::env(RFE_IN)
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
  foreach block [hard_blocks] {
    read_liberty -corner $corner [dict get $block lib_$corner]
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set stem  [file rootname $::env(RFE_OUT)]
set_dont_use [get_lib_cells $dont_use]

# A run started again from the saved global repair (RFE_ROUTE_RESUME,
# with that database as RFE_IN) goes straight to detailed routing.
set resume [info exists ::env(RFE_ROUTE_RESUME)]
set hold_margin [expr {[info exists ::env(RFE_HOLD_MARGIN)] ? $::env(RFE_HOLD_MARGIN) : 10}]
if {!$resume} {
  # ----------------------------------------------------------------------
  # Global route
  # ----------------------------------------------------------------------
  # M2 carries most pin access on ASAP7, so it gives up more of its
  # capacity than the layers above. With 0.45 on M2 and 0.30 on M3, the
  # tile's guides left M5 and M6 nearly empty and detailed routing spent an
  # hour on its first pass with 14,667 violations, most of them on M2
  # (run B2).
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  set_global_routing_layer_adjustment M2 0.60
  set_global_routing_layer_adjustment M3 0.45

  # A level's settings may name a script that adds to the global router's
  # set-up (route_before_global). The tile names none.
  if {[info exists route_before_global]} {
    source $route_before_global
  }

  global_route -congestion_iterations 50 -congestion_report_file $stem.congestion.rpt -verbose
  write_db [file dirname $::env(RFE_OUT)]/8_global_route.odb

  estimate_parasitics -global_routing
  puts [format "Global route: setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF)" \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]

  # ----------------------------------------------------------------------
  # Repair on global route parasitics
  # ----------------------------------------------------------------------
  # Hold repair with scan_en freed for the shift paths into SI, with its
  # own fanout to the SE pins left out, as in the clock tree stage.
  # Where the settings ask for it (hold_keep_enable_paths), the nets from
  # input ports to the clock gates' enables are kept from the repair
  # (enable_paths.tcl).
  source flow/enable_paths.tcl
  proc route_hold_repair {margin} {
    global hold_keep_enable_paths
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set kept {}
    if {[info exists hold_keep_enable_paths] && $hold_keep_enable_paths} {
      set kept [enable_path_nets]
      puts "Nets from input ports to clock gate enables, kept from hold repair: [llength $kept]"
    }
    enable_paths_keep $kept 1
    repair_timing -hold -hold_margin $margin -allow_setup_violations
    enable_paths_keep $kept 0
    read_constraints func
  }

  proc route_slacks {label} {
    estimate_parasitics -global_routing
    puts [format "%s: setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF)" $label \
      [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
  }

  set hold_repair [expr {![info exists clock_tree_timing_repair] || $clock_tree_timing_repair}]
  set hold_on_placement [expr {[info exists route_hold_on_placement] && $route_hold_on_placement}]

  global_route -start_incremental
  repair_design
  # Hold repair follows the clock tree stage's setting. On global-route
  # parasitics each hold buffer reroutes its nets in the incremental
  # global router. At the top (route_hold_on_placement), 408 endpoints
  # under the margin kept that repair in the router's maze routing for 92
  # minutes on one thread, when it was stopped (run R11). There the margin
  # is repaired on placement parasitics, the dirty nets are routed once,
  # and a second round on global-route parasitics takes the endpoints
  # still under zero: 24 and 2 buffers in 150 s, hold +0.8 ps at FF (trial
  # of run R12).
  if {$hold_repair} {
    if {$hold_on_placement} {
      estimate_parasitics -placement
    }
    route_hold_repair $hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $stem.congestion_repair.rpt
  route_slacks "After repair"

  if {$hold_repair && $hold_on_placement} {
    global_route -start_incremental
    route_hold_repair 0
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_slacks "After the second hold round"
  }
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so this is expected to
# find nothing. A violation stops the stage, as no diode cell exists.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules and the kit has no diode cell"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# The repaired global route is kept, so detailed routing can be started
# again from it.
if {!$resume} {
  write_db [file dirname $::env(RFE_OUT)]/8_global_repair.odb
}

# A level's settings may name a script that edits the global repair
# ahead of detailed routing (route_before_detailed). The tile names none.
if {[info exists route_before_detailed]} {
  source $route_before_detailed
}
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

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set channel [open $stem.rpt w]
puts $channel [format "drc_violations     %d" $violations]
puts $channel [format "antenna_nets       %d" $antenna_nets]
puts $channel [format "hold_margin_ps     %s" $hold_margin]
close $channel
puts [exec cat $stem.rpt]

save_stage
