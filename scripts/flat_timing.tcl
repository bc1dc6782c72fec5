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
set annotation [with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}]
puts -nonewline $report
puts "=== end annotation"
# An unannotated driver whose net has no load (an unloaded buffer that
# the tree or a repair left) times nothing; the others are counted.
set loaded 0
set unloaded 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "unannotated_unresolved $name"
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $loads] + [llength $ports] == 0} {
    incr unloaded
  } else {
    incr loaded
    puts "unannotated_loaded_pin $name"
  }
}
puts "unannotated_loaded $loaded"
puts "unannotated_unloaded $unloaded"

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
# Port paths against the top's own reference register
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the top's registers.
# On the top's database sign-off's helper (at_mean_arrival) leaves out
# the registers inside every hardened block; in this flat netlist the
# tiles' registers are cells like any other, so the helper chose its
# reference among them too. Here each clock's reference is chosen again,
# by the helper's own latencies, among the registers outside the tiles,
# and each port path's slack is moved by the difference in the two
# references' clock arrival. Both figures are printed; the script judges
# port paths by the moved one and every other path as it stands.
set tile_prefixes {}
foreach tile $tiles {
  lappend tile_prefixes "[get_full_name $tile]/"
}
proc in_tile {name} {
  foreach prefix $::tile_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}
proc arrival_at {pin clock {side ""}} {
  if {$side eq ""} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set values [dict values [dict get $times $clock]]
  } else {
    # The late (max) or early (min) arrival of the rise, as a path reads it
    set values {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        lappend values $time
      }
    }
  }
  if {[llength $values] != 1} {
    error "[llength $values] rising arrivals of $clock at [get_full_name $pin]; one expected"
  }
  return [lindex $values 0]
}
set latencies [::clock_arrival::latencies]
set offsets [dict create]
puts "=== port reference"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set flat_pin $::clock_arrival::chosen($key)
  if {![dict exists $latencies $clock]} {
    error "no register latencies of $clock"
  }
  set own {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {![in_tile [get_full_name $pin]]} {
      lappend own $pin [lindex [dict values $corners] 0]
    }
  }
  if {$own eq {}} {
    error "no register of $clock outside the tiles"
  }
  set sum 0.0
  foreach {pin time} $own {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / ([llength $own] / 2)}]
  set ranked {}
  foreach {pin time} $own {
    if {[catch {arrival_at $pin $clock} rising]} {
      continue
    }
    lappend ranked [list [expr {abs($rising - $mean)}] [get_full_name $pin] $pin]
  }
  if {$ranked eq {}} {
    error "no register of $clock outside the tiles has a rising arrival"
  }
  set own_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  # Setup paths read the late arrival at the reference, hold paths the
  # early one
  foreach side {max min} {
    dict set offsets $clock $side [expr {[arrival_at $own_pin $clock $side] - [arrival_at $flat_pin $clock $side]}]
  }
  puts [format "port_reference %s %s %.1f %s %.1f %.1f %.1f %d" $clock \
    [get_full_name $flat_pin] [expr {[arrival_at $flat_pin $clock max] * 1e12}] \
    [get_full_name $own_pin] [expr {[arrival_at $own_pin $clock max] * 1e12}] \
    [expr {[dict get $offsets $clock max] * 1e12}] [expr {[dict get $offsets $clock min] * 1e12}] \
    [expr {[llength $own] / 2}]]
}
puts "=== end port reference"

# The worst port paths, with their slacks moved: an input's data comes
# with its reference, so an earlier reference gains setup and loses hold;
# an output's required time moves with its reference the other way.
proc port_offset {path side} {
  global offsets
  set move 0.0
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  # A port timed against no clock (a reset with a delay bound of its
  # own) has no reference to move
  if {[get_property $start is_port]} {
    set clock [get_property $path startpoint_clock]
    if {$clock ne "NULL" && $clock ne ""} {
      set clock [get_name $clock]
      if {![dict exists $offsets $clock]} {
        error "input port [get_full_name $start] times against $clock, which has no reference"
      }
      set move [expr {$move + ($side eq "max" ? -1 : 1) * [dict get $offsets $clock $side]}]
    }
  }
  if {[get_property $end is_port]} {
    set clock [get_property $path endpoint_clock]
    if {$clock ne "NULL" && $clock ne ""} {
      set clock [get_name $clock]
      if {![dict exists $offsets $clock]} {
        error "output port [get_full_name $end] times against $clock, which has no reference"
      }
      set move [expr {$move + ($side eq "max" ? 1 : -1) * [dict get $offsets $clock $side]}]
    }
  }
  return $move
}
# A search frees the paths of the one before it, so each search's paths
# are read before the next.
proc port_rows {check args} {
  set rows {}
  foreach path [find_timing_paths -path_delay $check {*}$args -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack eq "INF"} {
      continue
    }
    lappend rows [list [expr {$slack + [port_offset $path $check] * 1e12}] $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $rows
}
set data_inputs [all_inputs -no_clocks]
foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set rows [concat \
    [port_rows $check -from $data_inputs -group_path_count $paths] \
    [port_rows $check -to [all_outputs] -group_path_count $paths]]
  set rows [lsort -real -index 0 $rows]
  puts "=== port $name"
  foreach row [lrange $rows 0 [expr {$paths - 1}]] {
    puts [format "port %s %.1f %.1f %s %s" $name {*}$row]
  }
  puts "=== end port $name"

  # The worst path that neither starts nor ends at a port, among up to
  # four paths from distinct startpoints at each of the worst endpoints:
  # a register path behind four port paths at one endpoint is not seen
  set found ""
  foreach path [find_timing_paths -path_delay $check -group_path_count [expr {$paths * 50}] \
      -endpoint_path_count 4 -unique_paths_to_endpoint -sort_by_slack] {
    if {![get_property [get_property $path startpoint] is_port] && ![get_property [get_property $path endpoint] is_port]} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    error "no path between registers among the worst [expr {$paths * 50}] $name paths"
  }
  puts [format "flat_registers_%s_ps %.1f %s %s" $name [get_property $found slack] \
    [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
}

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
