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

# The session of the func mode extracts once; the shift mode's session,
# started from it with RFE_REPORT_MODE=shift, reads that SPEF.
set report_mode [expr {[info exists ::env(RFE_REPORT_MODE)] ? $::env(RFE_REPORT_MODE) : "func"}]
set spef [file rootname $::env(RFE_OUT)].spef
if {$routed && $report_mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
# Each mode is read in a session of its own: read_sdc adds to the
# constraints already read, so the shift SDC read after the func SDC in
# one session timed shift at -4,838 ps at SS on run R18's routed top,
# where shift alone reads +818 ps, as sign-off does.
if {$report_mode eq "func"} {
  set channel [open $::env(RFE_OUT) w]
  puts $channel [format "corner             %s" $corner]
  puts $channel [format "parasitics         %s" [expr {$routed ? "extracted" : "placement"}]]
} else {
  set channel [open $::env(RFE_OUT).$report_mode w]
}
read_constraints $report_mode
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts $channel [format "%-18s %.1f" ${report_mode}_setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $channel [format "%-18s %.1f" ${report_mode}_tns_ps   [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $channel [format "%-18s %.1f" ${report_mode}_hold_ps  [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {$report_mode eq "func"} {
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  close $channel
  # The shift mode's figures, from a session of their own, join the report.
  set shift_out $::env(RFE_OUT).shift
  file delete -force $shift_out
  exec env RFE_REPORT_MODE=shift openroad -exit -no_init flow/report.tcl >@ stdout 2>@ stderr
  if {![file exists $shift_out]} {
    error "report.tcl: the shift mode's session wrote no figures"
  }
  set in [open $shift_out r]
  set shift_lines [read $in]
  close $in
  if {[llength [split [string trim $shift_lines] \n]] != 3} {
    error "report.tcl: the shift mode's session wrote no three figures: $shift_lines"
  }
  set channel [open $::env(RFE_OUT) a]
  puts -nonewline $channel $shift_lines
  file delete -force $shift_out
}
close $channel
if {$report_mode eq "func"} {
  puts [exec cat $::env(RFE_OUT)]
}
