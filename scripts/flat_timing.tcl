# ======================================================================
# flat_timing.tcl  Flat timing of the top and its tiles, one corner
# ======================================================================

set corner   $::env(RFE_CORNER)
set lib_dir  $::env(RFE_LIB_DIR)
set block    $::env(RFE_BLOCK)
set paths    $::env(RFE_PATHS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
    if {$found eq {}} {
      error "no $group $vt $corner Liberty in $lib_dir"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro_lib $::env(RFE_MACRO_LIBS) {
  read_liberty $macro_lib
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
# The tile's netlist is read in place of its abstract, so every path
# through a tile port is timed from register to register.
read_verilog $::env(RFE_BLOCK_NETLIST)
read_verilog $::env(RFE_TOP_NETLIST)
link_design $::env(RFE_DESIGN)

set tiles [get_cells -filter "ref_name == $block" *]
puts "flat_tile_instances [llength $tiles]"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
read_spef $::env(RFE_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(RFE_BLOCK_SPEF)
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {$::env(RFE_CLOCKS) eq "propagated"}]
read_sdc $::env(RFE_SDC)

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------
puts "=== annotation"
report_parasitic_annotation -report_unannotated
puts "=== end annotation"

# ----------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------
puts [format "flat_setup_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "flat_setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts [format "flat_hold_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# The worst setup path of the whole design, wherever it lies
puts "=== worst setup"
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
  -fields {slew cap fanout} -digits 1
puts "=== end worst setup"

# ----------------------------------------------------------------------
# Paths across a tile boundary
# ----------------------------------------------------------------------
set boundary {}
foreach tile $tiles {
  set boundary [concat $boundary [get_pins -of_objects $tile]]
}
puts "flat_boundary_pins [llength $boundary]"

foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $check -through $boundary \
    -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
  puts "=== crossing $name"
  foreach end [lrange $ends 0 [expr {$paths - 1}]] {
    puts [format "crossing %s %.1f %s %s" $name [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts "=== end crossing $name"
  if {$ends ne {}} {
    set worst [lindex $ends 0]
    report_checks -path_delay $check -from [get_property $worst startpoint] -through $boundary \
      -to [get_property $worst endpoint] -fields {slew cap fanout} -digits 1
  }
}
puts "flat_report_done $corner"
