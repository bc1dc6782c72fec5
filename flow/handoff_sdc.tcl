# ======================================================================
# handoff_sdc.tcl  Stand-alone SDC of one mode and corner, and its check
# ======================================================================

source flow/common.tcl
# Sign-off reads the SDC without the flow's own margins
unset -nocomplain ::flow_max_transition_ps ::flow_ready_margin_ps

set mode   $::env(RFE_MODE)
set corner $::env(RFE_CORNER)

read_db $::env(RFE_IN)
read_timing_views $corner
source $platform_dir/setRC.tcl

proc read_parasitics {} {
  if {[info exists ::env(RFE_SPEF)]} {
    read_spef $::env(RFE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------
# Figures compared between the two sessions
# ----------------------------------------------------------------------
# Slack and arrival in ps: worst and total slack, the worst paths of each
# group, and every port's slack and arrivals by clock edge. An input
# port's arrival carries its delay and reference pin.
proc timing_figures {} {
  set figures [dict create]
  dict set figures "setup_wns" [worst_slack -max]
  dict set figures "setup_tns" [total_negative_slack -max]
  dict set figures "hold_wns"  [worst_slack -min]
  dict set figures "hold_tns"  [total_negative_slack -min]

  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path_end startpoint]]
      set end   [get_full_name [get_property $path_end endpoint]]
      dict set figures "path_$side $start $end" [get_property $path_end slack]
    }
  }

  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    dict set figures "port_slack_max $name" [get_property $port slack_max]
    dict set figures "port_slack_min $name" [get_property $port slack_min]
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach side {max min} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            set clock unclocked
            regexp {^\S+ \S+ \S+ (\S+ [v^])} [$path tag] -> clock
            set key  "port_arrival_$side $name $edge $clock"
            set time [expr {[$path arrival] * 1e12}]
            if {[dict exists $figures $key]} {
              set time [tcl::mathfunc::$side $time [dict get $figures $key]]
            }
            dict set figures $key $time
          }
          $paths finish
        }
      }
    }
  }
  return $figures
}

proc format_figure {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc write_figures {figures path} {
  set channel [open $path w]
  dict for {key value} $figures {
    puts $channel "$key\t[format_figure $value]"
  }
  close $channel
}

proc read_figures {path} {
  set figures [dict create]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] key value
    dict set figures $key $value
  }
  close $channel
  return $figures
}

# ----------------------------------------------------------------------
# Sign-off's session
# ----------------------------------------------------------------------
# Sign-off reads the SDC with the tree built, propagates every clock,
# times on chip variation and checks recovery, removal and clock gating.
# The analysis type goes into the written file, since it is an SDC
# setting, and the two check switches are set in both sessions.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {![info exists ::env(RFE_CHECK)]} {
  read_parasitics
  set ::clock_tree_built 1
  read_constraints $mode
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation

  if {[info exists ::env(RFE_SDC_OUT)]} {
    set sdc_out $::env(RFE_SDC_OUT)
    write_sdc -no_timestamp $sdc_out
    set channel [open $sdc_out r]
    set written [read $channel]
    close $channel
    set channel [open $sdc_out w]
    puts $channel "# $design $mode mode at $corner, as sign-off reads it on $::env(RFE_IN)"
    puts -nonewline $channel $written
    puts $channel "set_operating_conditions -analysis_type on_chip_variation"
    close $channel
  }

  read_parasitics
  write_figures [timing_figures] $::env(RFE_FIGURES)
  puts "wrote the $mode figures at $corner"
  exit
}

# ----------------------------------------------------------------------
# Written SDC alone
# ----------------------------------------------------------------------
set sdc $::env(RFE_CHECK)
set channel [open $sdc r]
set text [read $channel]
close $channel
foreach pattern {{\msource\M} {env\(} {SIGNOFF} {at_mean_arrival} {/opt/signoff}} {
  if {[regexp -line -- "^.*$pattern.*$" $text line]} {
    error "$sdc does not stand alone: $line"
  }
}

read_parasitics
read_sdc $sdc
read_parasitics
if {[info commands at_mean_arrival] ne ""} {
  error "the sign-off helper was loaded into the check session"
}

set reference [read_figures $::env(RFE_FIGURES)]
set current   [timing_figures]

set tolerance 0.01
set largest   0.0
set compared  0
set misses    {}
dict for {key value} $reference {
  if {![dict exists $current $key]} {
    lappend misses "$key: $value with the project's SDC, none with $sdc"
    continue
  }
  set other [format_figure [dict get $current $key]]
  incr compared
  if {$value eq $other} {
    continue
  }
  if {[finite $value] && [finite $other]} {
    set difference [expr {abs($value - $other)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference <= $tolerance} {
      continue
    }
  }
  lappend misses "$key: $value with the project's SDC, $other with $sdc"
}
dict for {key value} $current {
  if {![dict exists $reference $key]} {
    lappend misses "$key: none with the project's SDC, [format_figure $value] with $sdc"
  }
}

set counts [dict create path 0 port_slack 0 port_arrival 0]
foreach key [dict keys $reference] {
  foreach kind {path port_slack port_arrival} {
    if {[string match "${kind}_*" $key]} {
      dict incr counts $kind
    }
  }
}

set lines {}
lappend lines [format "%-14s %-6s %12s %12s" "$mode $corner" "" "project" "stand-alone"]
foreach key {setup_wns setup_tns hold_wns hold_tns} {
  lappend lines [format "%-14s %-6s %12s %12s" $key ps [dict get $reference $key] \
    [format_figure [dict get $current $key]]]
}
lappend lines [format "paths          %d, port slacks %d, port arrivals %d" \
  [dict get $counts path] [dict get $counts port_slack] [dict get $counts port_arrival]]
lappend lines [format "largest difference %.3f ps over %d figures" $largest $compared]
puts [join $lines \n]

if {[llength $misses] > 0} {
  foreach miss [lrange $misses 0 19] {
    puts "DISAGREE  $miss"
  }
  error "[llength $misses] figures disagree between the project's SDC and $sdc"
}

set channel [open $::env(RFE_OUT) w]
puts $channel [join $lines \n]
puts $channel "AGREE"
close $channel
