# ======================================================================
# eco.tcl  Timing ECO on the routed database
# ======================================================================
# Times the routed database on extracted parasitics at SS and FF. Where
# setup is missed, cells on the failing paths take a faster threshold
# flavour (RVT to LVT, LVT to SLVT), and where hold is missed, a slower
# one. The flavours of a cell share its footprint and pins, so no cell
# moves and no wire changes: the routed wires and their parasitics stand
# as they are. A cell is swapped only where its own slack of the other
# kind covers the change. A database that meets timing passes through
# unchanged.
#
# Inserting buffers here was tried first (run E1): after read_db, the
# detailed router took every net of the routed tile as unrouted and
# routed them again over their own wires, with 808,274 violations at
# 70% of its first pass.

source flow/common.tcl
# The ECO stages' own settings, where the level has them
if {[info exists ::env(RFE_ECO_SETTINGS)]} {
  source $::env(RFE_ECO_SETTINGS)
}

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
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set db    [ord::get_db]
set stem  [file rootname $::env(RFE_OUT)]

# A swap needs this much setup slack on the cell's output (ps, the
# Liberty unit), and hold is repaired up to hold_margin (ps).
set setup_reserve [expr {[info exists ::env(RFE_ECO_SETUP_RESERVE)] ? $::env(RFE_ECO_SETUP_RESERVE) : 15}]
set hold_margin   [expr {[info exists ::env(RFE_ECO_HOLD_MARGIN)] ? $::env(RFE_ECO_HOLD_MARGIN)
  : [info exists eco_hold_margin] ? $eco_hold_margin : 2}]
set max_rounds    [expr {[info exists eco_max_rounds] ? $eco_max_rounds : 20}]

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
read_spef -corner SS $stem.spef
read_spef -corner FF $stem.spef

proc slacks {} {
  return [list \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene SS] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
}

# Hold is judged with scan_en free, so the shift paths from one flop's QN
# to the next SI count as well, as in the clock tree and routing stages.
# scan_en itself is constant in both modes, so its own paths to the SE
# pins are left out of both checks.
unset_case_analysis [get_ports scan_en]
set_false_path -hold  -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set before [slacks]
lassign $before setup tns hold_ss hold_ff
puts [format "Routed: setup %.1f ps (TNS %.1f ps, SS), hold %.1f ps (SS), %.1f ps (FF)" $setup $tns $hold_ss $hold_ff]

# ----------------------------------------------------------------------
# Threshold swaps on the hold paths
# ----------------------------------------------------------------------
# The next slower flavour of a cell, or "" where there is none
proc slower_master {master} {
  global db
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    set next ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    set next ${stem}R
  } else {
    return ""
  }
  set other [$db findMaster $next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# The next faster flavour of a cell, or "" where there is none
proc faster_master {master} {
  global db
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    set next ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    set next ${stem}SL
  } else {
    return ""
  }
  set other [$db findMaster $next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# The output pins back from an endpoint along the inputs with the least
# slack of one kind (slack_min or slack_max), to the launching register
# or a port, with their cells. Clock nets end the walk. The path's own
# report is not read, since expanding it stops OpenROAD here with a
# segmentation fault.
proc path_cells {endpoint kind} {
  set cells {}
  set pin $endpoint
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set db_net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      break
    }
    lappend cells [list $inst $driver]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set next ""
    set next_slack 1e30
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $input $kind]
      if {$slack ne "INF" && $slack ne "" && $slack < $next_slack} {
        set next $input
        set next_slack $slack
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $cells
}

set swapped 0
set swaps {}
set tried [dict create]

# Setup first: every cell on a failing path takes the next faster flavour
# where its own hold slack keeps hold_reserve
set hold_reserve [expr {[info exists ::env(RFE_ECO_HOLD_RESERVE)] ? $::env(RFE_ECO_HOLD_RESERVE) : 10}]
# The ECO's own timing read setup 9.4 ps better than the sign-off's in
# run B9 (+3.1 ps against -6.3 ps), so it repairs to a margin of 15 ps
set setup_target [expr {[info exists ::env(RFE_ECO_SETUP_MARGIN)] ? $::env(RFE_ECO_SETUP_MARGIN) : 15}]
# Each cell on the paths to the given ends takes the next faster flavour
# where its own hold slack keeps hold_reserve. Returns the count.
proc setup_swaps {ends} {
  global tried swaps hold_reserve
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  set chosen {}
  foreach endpoint $endpoints {
    foreach entry [path_cells $endpoint slack_max] {
      lassign $entry inst driver
      if {[dict exists $tried [$inst getName]] || [faster_master [$inst getMaster]] eq ""} {
        continue
      }
      set hold [get_property $driver slack_min]
      if {$hold eq "INF" || $hold eq "" || $hold >= $hold_reserve} {
        dict set tried [$inst getName] 1
        lappend chosen $inst
      }
    }
  }
  foreach inst $chosen {
    set from [[$inst getMaster] getName]
    $inst swapMaster [faster_master [$inst getMaster]]
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    puts "  [$inst getName]: $from to [[$inst getMaster] getName] for setup"
  }
  return [llength $chosen]
}

for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $setup_target]
  if {[llength $ends] == 0} {
    break
  }
  set count [setup_swaps $ends]
  incr swapped $count
  lassign [slacks] setup tns hold_ss hold_ff
  puts [format "Setup round %d: %d cells swapped, setup %.1f ps (TNS %.1f ps), hold %.1f ps (SS), %.1f ps (FF)" \
    $round $count $setup $tns $hold_ss $hold_ff]
  if {$count == 0} {
    break
  }
}

# Inputs of hardened blocks: a block's timing view holds a setup time for
# each input pin, and flat timing of both netlists read the top's paths
# into the tile further short than that view did: -18.8 ps at SS from a
# tile gate's enable register through pix_out_ready to a clock gate's
# enable inside tile 4, where the view gave the pin a positive slack
# (runs B13 and E9). Where the settings give eco_block_input_setup_margin
# (ps), the paths to those pins are swapped up to that margin as well.
if {[info exists eco_block_input_setup_margin] && [llength [hard_blocks]] > 0} {
  set block_inputs {}
  foreach block_view [hard_blocks] {
    foreach cell [get_cells -quiet -filter "ref_name==[dict get $block_view name]"] {
      set inst [sta::sta_to_db_inst $cell]
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        # Clock pins are the tree's, not the ECO's
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
          continue
        }
        lappend block_inputs $pin
      }
    }
  }
  puts "Hardened block input pins: [llength $block_inputs], setup margin $eco_block_input_setup_margin ps"
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -to $block_inputs -path_delay max -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $eco_block_input_setup_margin]
    if {[llength $ends] == 0} {
      break
    }
    set count [setup_swaps $ends]
    incr swapped $count
    lassign [slacks] setup tns hold_ss hold_ff
    puts [format "Block input round %d: %d ends under the margin, %d cells swapped, setup %.1f ps (TNS %.1f ps), hold %.1f ps (SS), %.1f ps (FF)" \
      $round [llength $ends] $count $setup $tns $hold_ss $hold_ff]
    if {$count == 0} {
      break
    }
  }
}

# Slew: the driver of each net whose loads break the slew limit takes the
# next faster flavour, which drives harder. A BUFx10 with 119 loads gave
# 351 ps against 320 ps on extracted parasitics, which the routing stage's
# repair had not seen on its estimates (run B8).
for {set round 1} {$round <= $max_rounds} {incr round} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict set drivers [get_full_name $driver] $driver
  }
  set chosen 0
  dict for {name driver} $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[faster_master [$inst getMaster]] eq ""} {
      puts "  $name breaks the slew limit and has no faster flavour"
      continue
    }
    set from [[$inst getMaster] getName]
    $inst swapMaster [faster_master [$inst getMaster]]
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    dict set tried [$inst getName] 1
    puts "  [$inst getName]: $from to [[$inst getMaster] getName] for slew"
    incr chosen
  }
  incr swapped $chosen
  puts "Slew round $round: [dict size $drivers] drivers over the limit, $chosen swapped"
  if {$chosen == 0} {
    break
  }
}

# Hold: one cell a failing path takes the next slower flavour
set hold_max_loads 4
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  # The endpoints are read before any swap, since a swap invalidates the
  # path ends
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  set round_swaps 0
  foreach endpoint $endpoints {
    # Back from the endpoint along the inputs with the least hold slack,
    # to the launching register or a port, taking the cell with the most
    # setup slack at its output. The path's own report is not read, since
    # expanding it stops OpenROAD here with a segmentation fault.
    set best ""
    set best_slack -1e30
    set pin $endpoint
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set db_net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        break
      }
      # A slower cell drives its loads with more slew: a flop with 46 loads
      # broke the 320 ps limit so (run B7), so only cells with few loads
      # are taken.
      set loads [expr {[llength [$db_net getITerms]] - 1}]
      if {![dict exists $tried [$inst getName]] && [slower_master [$inst getMaster]] ne ""
          && $loads <= $hold_max_loads} {
        set slack [get_property $driver slack_max]
        if {$slack eq "INF" || $slack eq ""} {
          set slack 1e30
        }
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
          set best_driver $driver
        }
      }
      if {[[$inst getMaster] isSequential]} {
        break
      }
      set next ""
      set next_slack 1e30
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set slack [get_property $input slack_min]
        if {$slack ne "INF" && $slack ne "" && $slack < $next_slack} {
          set next $input
          set next_slack $slack
        }
      }
      if {$next eq ""} {
        break
      }
      set pin $next
    }
    if {$best eq "" || $best_slack < $setup_reserve} {
      continue
    }
    dict set tried [$best getName] 1
    set from_master [$best getMaster]
    set from [$from_master getName]
    $best swapMaster [slower_master $from_master]
    # The swap is judged again on the timing with every swap made so far:
    # judged on its own cell's slack before the swap, hold swaps stacked
    # on the top's paths and took setup from -787.9 ps to -5348.9 ps (run
    # E3). A swap that leaves less than setup_reserve through its cell is
    # taken back.
    set after_slack [get_property $best_driver slack_max]
    if {$after_slack ne "INF" && $after_slack ne "" && $after_slack < $setup_reserve} {
      $best swapMaster $from_master
      puts [format "  [$best getName]: $from kept, the slower flavour leaves %.1f ps of setup slack" $after_slack]
      continue
    }
    lappend swaps [list [$best getName] [[$best getMaster] getName]]
    puts [format "  [$best getName]: $from to [[$best getMaster] getName] (setup slack %.1f ps, %.1f ps after) for [get_full_name $endpoint]" $best_slack $after_slack]
    incr round_swaps
  }
  incr swapped $round_swaps
  lassign [slacks] setup tns hold_ss hold_ff
  puts [format "Round %d: %d cells swapped, setup %.1f ps, hold %.1f ps (SS), %.1f ps (FF)" \
    $round $round_swaps $setup $hold_ss $hold_ff]
  if {$round_swaps == 0} {
    break
  }
}

# Hold after a hardened block: where the settings give
# eco_block_hold_margin (ps), the register that captures a path launched
# at a block's output pin takes the next slower flavour while that path's
# hold slack is under the margin. Such a pin is often wired straight to
# the register, so the walk above finds no cell of the top's own to swap.
# Flat timing of both netlists read hold at these paths 7.3 to 7.8 ps
# less than the top's timing on the tile's view did (runs B13 and E13).
# At tile 3's skid_data[90] an RVT register in place of the LVT one
# needed 2.1 ps less hold time; at tile 3's main_data[114], behind an
# OA21, it needed 1.6 ps more (probe on run E13's final database). A
# swap is kept only where the endpoint's hold slack rises and the
# register's own outputs keep setup_reserve.
if {[info exists eco_block_hold_margin] && [llength [hard_blocks]] > 0} {
  set block_outputs {}
  foreach block_view [hard_blocks] {
    foreach cell [get_cells -quiet -filter "ref_name==[dict get $block_view name]"] {
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        lappend block_outputs $pin
      }
    }
  }
  puts "Hardened block output pins: [llength $block_outputs], hold margin $eco_block_hold_margin ps"
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set endpoints {}
    foreach end [find_timing_paths -through $block_outputs -path_delay min -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $eco_block_hold_margin] {
      lappend endpoints [get_property $end endpoint]
    }
    if {[llength $endpoints] == 0} {
      break
    }
    set round_swaps 0
    foreach endpoint $endpoints {
      if {[get_property $endpoint is_port]} {
        continue
      }
      set cell [get_cells -of_objects $endpoint]
      set inst [sta::sta_to_db_inst $cell]
      set from_master [$inst getMaster]
      if {[dict exists $tried [$inst getName]] || ![$from_master isSequential]
          || [slower_master $from_master] eq ""} {
        continue
      }
      dict set tried [$inst getName] 1
      set hold_before [get_property $endpoint slack_min]
      $inst swapMaster [slower_master $from_master]
      set hold_after [get_property $endpoint slack_min]
      set setup_after 1e30
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "INF" && $slack ne "" && $slack < $setup_after} {
          set setup_after $slack
        }
      }
      if {$hold_after <= $hold_before || $setup_after < $setup_reserve} {
        $inst swapMaster $from_master
        puts [format "  [$inst getName]: [$from_master getName] kept, hold %.1f ps to %.1f ps, setup %.1f ps after" \
          $hold_before $hold_after $setup_after]
        continue
      }
      lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
      puts [format "  [$inst getName]: [$from_master getName] to [[$inst getMaster] getName], hold %.1f ps to %.1f ps, setup %.1f ps after, after a block" \
        $hold_before $hold_after $setup_after]
      incr round_swaps
    }
    incr swapped $round_swaps
    lassign [slacks] setup tns hold_ss hold_ff
    puts [format "Block hold round %d: %d ends under the margin, %d registers swapped, setup %.1f ps, hold %.1f ps (SS), %.1f ps (FF)" \
      $round [llength $endpoints] $round_swaps $setup $hold_ss $hold_ff]
    if {$round_swaps == 0} {
      break
    }
  }
}

# The figures after the ECO come from timing computed again in whole. In
# run E14 the timing kept through the swaps read setup -1649.2 ps at SS
# after the block hold swaps, where a fresh session on the written
# database read +14.8 ps, as before them.
sta::delays_invalid
set after [slacks]
lassign $after setup tns hold_ss hold_ff
puts [format "After the ECO: setup %.1f ps (TNS %.1f ps, SS), hold %.1f ps (SS), %.1f ps (FF), %d cells swapped" \
  $setup $tns $hold_ss $hold_ff $swapped]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set channel [open $stem.rpt w]
puts $channel [format "routed_setup_ss_ps   %.1f" [lindex $before 0]]
puts $channel [format "routed_hold_ss_ps    %.1f" [lindex $before 2]]
puts $channel [format "routed_hold_ff_ps    %.1f" [lindex $before 3]]
puts $channel [format "eco_setup_ss_ps      %.1f" $setup]
puts $channel [format "eco_tns_ss_ps        %.1f" $tns]
puts $channel [format "eco_hold_ss_ps       %.1f" $hold_ss]
puts $channel [format "eco_hold_ff_ps       %.1f" $hold_ff]
puts $channel [format "eco_cells_swapped    %d"   $swapped]
close $channel
puts [exec cat $stem.rpt]

# ----------------------------------------------------------------------
# The swaps on the routed database as it was read
# ----------------------------------------------------------------------
# Extraction drops the detailed router's patches from the database in
# memory (run E2: 12,749 M2 minimum-area misses at sign-off), so this
# session's database is not written. A second session reads the routed
# database again and makes the same swaps on it.
set channel [open $stem.swaps.tsv w]
foreach swap $swaps {
  puts $channel [join $swap \t]
}
close $channel
set ::env(RFE_SWAPS) $stem.swaps.tsv
puts [exec openroad -exit -no_init flow/eco_apply.tcl 2>@1]
