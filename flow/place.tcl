# ======================================================================
# place.tcl  Placement, design repair and timing at SS
# ======================================================================

source flow/common.tcl
load_stage
read_constraints func

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [get_lib_cells $dont_use]

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant, which would drive every
# clock gate's SE pin across the block, so each load gets its own.
set vt_tag [string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$vt_tag/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$vt_tag/H

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Case analysis is lifted from the scan controls while ports are buffered
# and nets repaired, because both commands pass over a constant net and
# scan_en would keep its full fanout on the port.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
# A fanout limit of the flow's own, beside the Liberty's slew and load
# limits: a BUFx10 that placement repair gave 119 loads passed on the
# placement estimates and gave 332 ps at SS and 364 ps at FF on extracted
# parasitics against the 320 ps slew limit (run B10), and its faster
# flavour was not enough. At 40 the widest such net has about a third of
# those loads. The limit is the flow's; the SDC sets none.
set_max_fanout 40 [current_design]
repair_design
read_constraints func
if {$place_repair_timing} {
  repair_timing -setup -skip_pin_swap -repair_tns 100
}

detailed_placement

# Port buffers and repair cells arrive without supply connections
global_connect
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set report_file [file rootname $::env(RFE_OUT)].rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold  [sta::worst_slack_cmd min]

set block [ord::get_db_block]
set cells 0
set slvt  0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set channel [open $report_file w]
puts $channel [format "worst_slack_ps     %.1f" [expr {$worst * 1e12}]]
puts $channel [format "tns_ps             %.1f" [expr {$total * 1e12}]]
puts $channel [format "hold_slack_ps      %.1f" [expr {$hold * 1e12}]]
puts $channel [format "placed_cells       %d"   $cells]
puts $channel [format "slvt_share         %.3f" [expr {double($slvt) / max(1, $cells)}]]
puts $channel [format "cell_area_um2      %.1f" $cell_area]
puts $channel [format "core_area_um2      %.1f" $core_area]
close $channel

report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > [file rootname $::env(RFE_OUT)].ends.rpt
report_checks -path_delay max -group_path_count 30 -sort_by_slack -unique_paths_to_endpoint -format summary \
  > [file rootname $::env(RFE_OUT)].paths.rpt
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout cap slew input_pins} -digits 1 \
  > [file rootname $::env(RFE_OUT)].worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file rootname $::env(RFE_OUT)].electrical.rpt

puts [exec cat $report_file]
save_stage
