# ======================================================================
# cts.tcl  Clock tree, timing repair at SS and FF
# ======================================================================

source flow/common.tcl

# ----------------------------------------------------------------------
# Database and both corners
# ----------------------------------------------------------------------
# Repair sees SS and FF together, so hold is fixed at the fast corner too.
# The reports are made later in sessions of one corner each.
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
read_constraints func

set block [ord::get_db_block]
set stem  [file rootname $::env(RFE_OUT)]
set vt_tag [string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [get_lib_cells $dont_use]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the registers. Their clock pins are taken off
# the net here and joined to the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match -nocase clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins held off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------
# Placement repair may clone a clock gate, leaving a second gated clock
# net across the die to the same block. Where the settings ask for it,
# each clone's loads go back to the gate that it was cloned from, so the
# tree builder sees one gated net a gate.
if {[info exists merge_gate_clones] && $merge_gate_clones} {
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set key {}
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      lappend key [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict lappend gates $key $inst
  }
  set merged 0
  dict for {key insts} $gates {
    if {[llength $insts] < 2} {
      continue
    }
    set keeper [lindex $insts 0]
    foreach inst $insts {
      if {![string match clone* [$inst getName]]} {
        set keeper $inst
      }
    }
    set keep_net [[$keeper findITerm GCLK] getNet]
    foreach inst $insts {
      if {$inst eq $keeper} {
        continue
      }
      set clone_net [[$inst findITerm GCLK] getNet]
      foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $keep_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $clone_net
      incr merged
    }
  }
  puts "Clock gate clones merged: $merged"
}

# A level's settings may name a script that prepares its clock nets for
# the tree builder (cts_before_tree) and one that finishes them after it
# (cts_after_tree). The tile names only the latter.
if {[info exists cts_before_tree]} {
  source $cts_before_tree
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and above, where M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Dummy loads stop the tree builder with CTS-0118 in this database, so
# none are used.
# A level's settings may add options, such as repeaters on the long
# clock wires of the top.
set cts_options [expr {[info exists cts_extra_options] ? $cts_extra_options : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt_tag \
  -buf_list [list BUFx4_ASAP7_75t_$vt_tag BUFx8_ASAP7_75t_$vt_tag BUFx12_ASAP7_75t_$vt_tag] \
  -sink_clustering_enable -dont_use_dummy_load {*}$cts_options

# Each SRAM clock pin joins the register leaf net nearest to it among the
# nets of its own clock's tree: the net it was taken off and every net
# that the tree builder's buffers drive below it. A pin whose tree has no
# buffered register leaf goes back on its own net.
proc clock_tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $nets} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

foreach entry $sram_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name of [[$iterm getInst] getName] is gone after the tree"
  }
  set best $root
  set best_distance 1e30
  foreach net [clock_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set has_register 0
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        set has_register 1
        break
      }
    }
    if {!$has_register} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  if {$best eq $root} {
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on $root_name, which has no buffered register leaf"
  } else {
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName] under $root_name, [format %.1f [microns $best_distance]] um from its driver"
  }
}

# ----------------------------------------------------------------------
# Registers far from their leaf buffer
# ----------------------------------------------------------------------
# The tree builder's clusters can leave a register far from the buffer
# that drives it: the tile's reset register of decoder 0 hung 29 um from
# its leaf buffer and came 64 ps after the port registers' mean (run B5).
# Such a register joins the nearest leaf net of its own tree, where that
# net's driver is within reach and the net has room for one more sink.
set leaf_reach     [dbu 20.0]
set leaf_max_sinks 32
set moved_registers 0
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [[$driver getInst] getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $leaf_reach} {
    continue
  }

  # The tree's root: the first net up the tree not driven by a buffer
  set root $net
  while {1} {
    set up [$root getFirstOutput]
    if {$up eq "NULL" || ![string match BUF* [[[$up getInst] getMaster] getName]]} {
      break
    }
    set root [[[$up getInst] findITerm A] getNet]
  }
  if {![dict exists $roots [$root getName]]} {
    set leaves {}
    foreach leaf [clock_tree_nets $root] {
      set leaf_driver [$leaf getFirstOutput]
      if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        continue
      }
      foreach load [$leaf getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
          lappend leaves $leaf
          break
        }
      }
    }
    dict set roots [$root getName] $leaves
  }

  set best ""
  set best_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  foreach leaf [dict get $roots [$root getName]] {
    if {$leaf eq $net || [llength [$leaf getITerms]] > $leaf_max_sinks} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $leaf_reach} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved_registers
}
puts "Registers moved to a nearer leaf of their own tree: $moved_registers"

# ----------------------------------------------------------------------
# Delay chains of the register branches
# ----------------------------------------------------------------------
# The tree builder matches a branch of registers to the gates' branches
# with a chain of delay buffers, and in the tile it overshot: 185
# registers behind one chain came about 60 ps after the mean of their
# clock's registers, port registers among them (run B5). A chain loses as
# many buffers as delay_buffer_steps fit, rounded, in the amount by which
# its branch's mean arrival at SS lies above the mean of every register
# of its clock.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set delay_buffer_step 25.0

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
    && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc clock_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# The clock source net of a clock net, up through buffers and gates
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

set domain_sum [dict create]
set domain_count [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![is_register_clock $clock_pin]} {
    continue
  }
  set source [[clock_source [$clock_pin getNet]] getName]
  if {![dict exists $domain_sum $source]} {
    dict set domain_sum $source 0.0
  }
  dict set domain_sum $source [expr {[dict get $domain_sum $source] + [clock_arrival $clock_pin]}]
  dict incr domain_count $source
}

set removed_delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set up [[[$inst findITerm A] getNet] getFirstOutput]
  if {$up ne "NULL" && [string match delaybuf_* [[$up getInst] getName]]} {
    continue
  }
  set head [$inst getName]
  set chain [list $inst]
  while {1} {
    set loads {}
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} {
      break
    }
    lappend chain [lindex $loads 0]
  }

  set sum 0.0
  set count 0
  foreach net [clock_tree_nets [[[lindex $chain end] findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        set sum [expr {$sum + [clock_arrival $iterm]}]
        incr count
      }
    }
  }
  set source [[clock_source [[$inst findITerm A] getNet]] getName]
  if {$count == 0 || ![dict exists $domain_count $source]} {
    continue
  }
  set excess [expr {$sum / $count - [dict get $domain_sum $source] / [dict get $domain_count $source]}]
  set remove [expr {min([llength $chain], int(round($excess / $delay_buffer_step)))}]
  if {$remove <= 0} {
    continue
  }
  foreach buffer [lrange $chain end-[expr {$remove - 1}] end] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed_delay_buffers
  }
  puts [format "Delay chain from $head: %d registers %.1f ps above the mean of $source, %d of %d buffers removed" \
    $count $excess $remove [llength $chain]]
}
puts "Delay buffers removed: $removed_delay_buffers"

if {[info exists cts_after_tree]} {
  source $cts_after_tree
}

# ----------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------
# The SDC is read again with the tree built, so clocks are propagated and
# port delays count from the clocks' mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
puts [format "Before repair: setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF)" \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
set setup_margin [expr {[info exists ::env(RFE_SETUP_MARGIN)] ? $::env(RFE_SETUP_MARGIN) : 10}]
set hold_margin  [expr {[info exists ::env(RFE_HOLD_MARGIN)]  ? $::env(RFE_HOLD_MARGIN)  : 10}]

# A level's settings may leave timing repair to a later pass, where the
# tree itself must change first.
set timing_repair [expr {[info exists clock_tree_timing_repair] ? $clock_tree_timing_repair : 1}]
if {$timing_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap

  # Hold is repaired with scan_en free, so the paths from one flop's QN to
  # the next SI are timed as well. Shift-mode constants would not serve,
  # since OpenSTA passes no edge through a clock gate whose SE is held at 1
  # and leaves the gated flops untimed. scan_en itself is constant in both
  # modes, so its paths to the SE pins are left out of this repair.
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  read_constraints func
  detailed_placement
  estimate_parasitics -placement

  # Setup lost to the hold buffers and their legalisation is won back
  # without removing buffers, so the hold buffers stay.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  read_constraints func

  # Slew is repaired with a margin, since a buffer with 119 loads that
  # the routing stage's estimates passed gave 351 ps against the 320 ps
  # limit on extracted parasitics (run B8)
  repair_design -slew_margin 15
} else {
  puts "Timing repair left out by the settings"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set channel [open $stem.rpt w]
puts $channel [format "setup_slack_ss_ps  %.1f" [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]]
puts $channel [format "tns_ss_ps          %.1f" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene SS] max] * 1e12}]]
puts $channel [format "hold_slack_ss_ps   %.1f" [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}]]
puts $channel [format "hold_slack_ff_ps   %.1f" [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
puts $channel [format "setup_margin_ps    %s"   $setup_margin]
puts $channel [format "hold_margin_ps     %s"   $hold_margin]
close $channel
puts [exec cat $stem.rpt]

save_stage
