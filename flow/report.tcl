# ======================================================================
# report.tcl  Timing and clock report of one corner
# ======================================================================

source flow/common.tcl

read_db $::env(RFE_IN)
set corner $::env(RFE_CORNER)
read_timing_views $corner
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# A routed database is extracted, an unrouted one estimated from its
# placement with the clock wires on M5 as the tree was built.
set routed 0
define_process_corner -ext_model_index 0 X
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set spef [file rootname $::env(RFE_OUT)].spef
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
set channel [open $::env(RFE_OUT) w]
puts $channel [format "corner             %s" $corner]
puts $channel [format "parasitics         %s" [expr {$routed ? "extracted" : "placement"}]]
foreach mode {func shift} {
  read_constraints $mode
  if {$routed} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  puts $channel [format "%-18s %.1f" ${mode}_setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $channel [format "%-18s %.1f" ${mode}_tns_ps   [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $channel [format "%-18s %.1f" ${mode}_hold_ps  [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$mode eq "func"} {
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_clock_latency -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}
close $channel
puts [exec cat $::env(RFE_OUT)]
