# ======================================================================
# top_clock_balance.tcl  Tile trees and the balance of the top's clocks
# ======================================================================
# Sourced by the clock tree stage after the tree builder, where the top's
# settings name it (cts_after_tree), on the distribution that
# top_clock_tree.tcl drew. It
#
#   1. takes back to their band's register tree the ungated registers
#      that the stage's nearest-leaf step put on a gate root's net;
#   2. builds each clock's tile tree from the split: a one-dimensional
#      H-tree over the tile rows, whose mirrored branches are equal, to
#      each tile's gate (core_clk) or a buffer beside each tile's pin
#      (ring_clk);
#   3. pads the roots with chains of buffers, so that every register of a
#      clock has the same mean arrival T at SS and every tile's clock pin
#      arrives block_clock_latency_ps ahead of T (the tile's own mean
#      insertion delay to its port registers);
#   3b. puts registers that arrive more than clock_trim_ps ahead of their
#      clock's mean behind a run of pad buffers;
#   4. repairs the nets of the gate copies' enables and test enables.
#
# Settings read: block_clock_latency_ps, clock_pad_cell,
# clock_pad_step_ps, clock_pad_passes, clock_leaf_reach,
# macro_clock_reach, clock_trim_ps.

# ----------------------------------------------------------------------
# 1. Ungated registers back on their band's tree
# ----------------------------------------------------------------------
proc cb_buffer_nets {net} {
  # The net and the nets of the buffers below it, down to gates
  set nets [list $net]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [$current getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set out [[$load getInst] findITerm Y]
        if {[$out getNet] ne "NULL" && [$out getNet] ni $nets} {
          lappend nets [$out getNet]
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

set returned 0
dict for {key gate_root} $ct_band_gates {
  lassign [split $key ,] clock band
  set leaves {}
  dict for {free_key free_root} $ct_band_free {
    if {[lindex [split $free_key ,] 0] ne $clock} {
      continue
    }
    foreach net [cb_buffer_nets $free_root] {
      foreach load [$net getITerms] {
        if {[ct_is_register $load]} {
          lappend leaves $net
          break
        }
      }
    }
  }
  foreach net [cb_buffer_nets $gate_root] {
    foreach load [$net getITerms] {
      if {![ct_is_register $load]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set best ""
      set best_distance 1e30
      foreach leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "top_clock_balance: no register leaf of $clock for [[$load getInst] getName]"
      }
      $load disconnect
      $load connect $best
      incr returned
    }
  }
}
puts "Ungated registers taken back from gate roots: $returned"

# ----------------------------------------------------------------------
# 1b. Registers far from their leaf buffer
# ----------------------------------------------------------------------
# The tree builder put the ring reset synchronizer's two flops, 11 um
# above the die's south edge, on a leaf whose buffer stands at y = 134 um,
# and the leaf's 21 pins reached 117 ps of slew at TT against 60 ps (run
# S6). Registers further than clock_leaf_reach um (Manhattan) from their
# leaf's buffer move to a buffer of their own, halfway between that
# buffer and their centre, driven by the same leaf.
# A gate copy's net counts as a leaf too, and an SRAM's clock pin as a
# register: tile 7's halo_wr_ready register and its low halo macro, 25 and
# 60 um from the gate copy that drove them with no buffer between, reached
# 96.2 ps of clock slew at TT against 60 ps (run S8).
# An SRAM's clock pin (25 fF) stands at the corner of the macro that
# faces the spine. On the tree's leaves, 35 to 45 um from their buffers,
# the halo macros' clock pins read 72 to 77 ps of slew at TT on placement
# parasitics after the clock tree stage of run C27, and a register on the
# same leaf 74 ps. Each SRAM clock pin further than macro_clock_reach um
# from its leaf's driver gets a buffer of its own beside the pin.
proc cb_beside_pin {inst pin_iterm} {
  # Places inst next to a hard block's clock pin, on the spine's side
  global spine
  lassign [$pin_iterm getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  if {[microns $x] < $spine} {
    set px [expr {$x + [dbu 1.0]}]
  } else {
    set px [expr {$x - [dbu 1.0] - $width}]
  }
  $inst setLocation $px [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set far_buffers 0
set far_registers 0
set macro_buffers 0
if {[info exists clock_leaf_reach]} {
  set reach [dbu $clock_leaf_reach]
  set far_master [ct_master $clock_trunk_cell]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match ICG* $driver_master]} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set own {}
    foreach load [$net getITerms] {
      set is_macro [expr {[[[$load getInst] getMaster] getName] in $macros}]
      if {![ct_is_register $load] && !$is_macro} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$is_macro && [info exists macro_clock_reach] && $distance > [dbu $macro_clock_reach]} {
        lappend own $load
      } elseif {$distance > $reach} {
        lappend far $load
      }
    }
    foreach load $own {
      set name ctree_macro_$macro_buffers
      set out [ct_buffer $name $far_master [microns $dx] [microns $dy] $net]
      cb_beside_pin [$block findInst $name] $load
      puts [format "  %s/%s from %s, %.1f um away, on a buffer of its own" \
        [[$load getInst] getName] [[$load getMTerm] getName] [$net getName] \
        [microns [expr {abs([lindex [$load getAvgXY] 1] - $dx) + abs([lindex [$load getAvgXY] 2] - $dy)}]]]
      $load disconnect
      $load connect $out
      incr macro_buffers
    }
    if {[llength $far] == 0} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach load $far {
      lassign [$load getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set mx [microns [expr {round(($dx + $sx / [llength $far]) / 2.0)}]]
    set my [microns [expr {round(($dy + $sy / [llength $far]) / 2.0)}]]
    # Hung on the leaf net, the buffer added a stage: on routed clocks
    # three of tile 7's output stream registers, 55 um above their leaf's
    # buffer, arrived 43 to 74 ps behind the registers' mean at SS (run
    # S9), and the ready port's hold repair to them slowed its setup path
    # into the gate copies. Where the leaf's driver is a buffer, the far
    # registers' buffer takes that buffer's place in the tree, on its
    # input net. Behind a gate copy it stays on the gated net.
    set parent $net
    if {[string match BUF* $driver_master]} {
      set driver_input [[[$driver getInst] findITerm A] getNet]
      if {$driver_input ne "NULL" && [$driver_input getSigType] eq "CLOCK"} {
        set parent $driver_input
      }
    }
    set out [ct_buffer ctree_far_$far_buffers $far_master $mx $my $parent]
    foreach load $far {
      puts [format "  %s/%s from %s, %.1f um away" [[$load getInst] getName] \
        [[$load getMTerm] getName] [$net getName] \
        [microns [expr {abs([lindex [$load getAvgXY] 1] - $dx) + abs([lindex [$load getAvgXY] 2] - $dy)}]]]
      $load disconnect
      $load connect $out
    }
    incr far_buffers
    incr far_registers [llength $far]
  }
}
puts "Registers moved to a buffer of their own: $far_registers behind $far_buffers buffers"
puts "SRAM clock pins on a buffer of their own: $macro_buffers"

# ----------------------------------------------------------------------
# 2. Tile trees
# ----------------------------------------------------------------------
# Pads of the tiles: clock -> {pin_name tile_pin_name ...}
set cb_tile_pads [dict create]
set cb_row_step 1.0

foreach clock [dict keys $clock_bands] {
  # The pads of this clock's tiles and their rows
  set pads {}
  if {$clock eq "core_clk"} {
    foreach entry $ct_tile_gates {
      lassign $entry gate pin
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL"} {
        error "top_clock_balance: tile gate [$gate getName] lost its net"
      }
      cb_beside_pin $gate $pin
      lappend pads [list [$gate findITerm CLK] $pin]
    }
  } else {
    set index 0
    foreach pin [dict get $ct_tile_pins $clock] {
      set name ctree_${clock}_tile$index
      set out [ct_buffer $name $trunk_master $spine 0 [[ord::get_db_block] findNet [dict get $ct_split_nets $clock]]]
      $pin connect $out
      set inst [$block findInst $name]
      cb_beside_pin $inst $pin
      # Its input is joined to its row's node below
      [$inst findITerm A] disconnect
      lappend pads [list [$inst findITerm A] $pin]
      incr index
    }
  }
  if {[llength $pads] == 0} {
    error "top_clock_balance: no tile pad on $clock"
  }

  set rows [dict create]
  foreach pad $pads {
    lassign $pad pad_iterm pin
    lassign [$pin getAvgXY] found x y
    dict lappend rows [format %.1f [microns $y]] $pad_iterm
  }
  set row_ys [lsort -real [dict keys $rows]]
  set count [llength $row_ys]
  if {$count & ($count - 1)} {
    error "top_clock_balance: $count tile rows on $clock, not a power of two"
  }
  set low  [lindex $row_ys 0]
  set high [lindex $row_ys end]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  set split [$block findNet [dict get $ct_split_nets $clock]]
  set leaves [ct_htree ctree_${clock}_t $trunk_master $spine \
    [expr {$low - $step / 2}] [expr {$high + $step / 2}] $count $clock_trunk_step $split]
  foreach leaf $leaves {
    lassign $leaf index net
    foreach pad_iterm [dict get $rows [lindex $row_ys $index]] {
      $pad_iterm connect $net
    }
  }
  set names {}
  foreach pad $pads {
    lassign $pad pad_iterm pin
    lappend names "[[$pad_iterm getInst] getName]/[[$pad_iterm getMTerm] getName]" \
      "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  dict set cb_tile_pads $clock $names
  puts "Clock $clock: tile tree over $count rows to [llength $pads] tiles"
}

global_connect
detailed_placement

# ----------------------------------------------------------------------
# 3. Pads
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

proc cb_arrival {name} {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "top_clock_balance: no pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "top_clock_balance: no arrival at $name"
  }
  return $value
}

proc cb_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pad points and their kind: leaf (registers), node (further pads) or
# tile (a hard block's clock pin); clock of each
set cb_kind  [dict create]
set cb_clock [dict create]
set cb_tile_pin [dict create]
foreach name $ct_leaf_roots {
  dict set cb_kind $name leaf
}
foreach name $ct_node_roots {
  dict set cb_kind $name node
}
dict for {clock names} $cb_tile_pads {
  foreach {pad pin} $names {
    dict set cb_kind $pad tile
    dict set cb_tile_pin $pad $pin
  }
}

proc cb_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers and child pads below a pad point, through buffers
proc cb_below {name} {
  global block cb_kind
  lassign [split $name /] inst_name
  set inst [$block findInst $inst_name]
  set registers {}
  set children {}
  set todo [list [cb_output $inst]]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_name [cb_pin_name $load]
      if {[dict exists $cb_kind $load_name]} {
        lappend children $load_name
      } elseif {[string match BUF* [[[$load getInst] getMaster] getName]]} {
        lappend todo [cb_output [$load getInst]]
      } elseif {[ct_is_register $load] || [[[$load getInst] getMaster] isBlock]} {
        # Registers, and the SRAMs' clock pins, which want the same edge
        lappend registers $load_name
      }
    }
  }
  return [list $registers $children]
}

# s(p): how long after p's own arrival its loads want the clock. A child
# may give up the pad buffers it has (cb_chain), so the need counts from
# the earliest that each child can be; the pads that the children want
# (negative: buffers to remove) are kept in cb_want.
proc cb_need {name} {
  global cb_kind cb_want cb_tile_pin block_clock_latency_ps cb_pad_clock pad_step
  set arrival [cb_arrival $name]
  set kind [dict get $cb_kind $name]
  if {$kind eq "tile"} {
    set pin [dict get $cb_tile_pin $name]
    return [expr {[dict get $block_clock_latency_ps $cb_pad_clock] + [cb_arrival $pin] - $arrival}]
  }
  lassign [cb_below $name] registers children
  set need -1e30
  if {[llength $registers] > 0} {
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [cb_arrival $register]}]
    }
    set need [expr {$sum / [llength $registers] - $arrival}]
  }
  set child_need [dict create]
  foreach child $children {
    set value [expr {[cb_need $child] + [cb_arrival $child] - $arrival}]
    dict set child_need $child $value
    set need [expr {max($need, $value - [llength [cb_chain $child]] * $pad_step)}]
  }
  dict for {child value} $child_need {
    dict set cb_want $child [expr {$need - $value}]
  }
  if {$need < -1e29} {
    error "top_clock_balance: $name drives neither registers nor pads"
  }
  return $need
}

# Chains before a pin: ctpad_* buffers
set cb_pad_count 0
proc cb_chain {name} {
  global block
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set chain {}
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ctpad_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

proc cb_pad {name count} {
  global block cb_pad_count clock_pad_cell
  lassign [split $name /] inst_name pin_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  if {$count > 0} {
    set master [ct_master $clock_pad_cell]
    for {set i 0} {$i < $count} {incr i} {
      set net [$iterm getNet]
      set name ctpad_$cb_pad_count
      incr cb_pad_count
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_o]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $iterm disconnect
      $iterm connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  } else {
    set chain [cb_chain $name]
    foreach buffer [lrange $chain 0 [expr {min(-$count, [llength $chain]) - 1}]] {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}

set pad_step $clock_pad_step_ps
for {set pass 1} {$pass <= $clock_pad_passes} {incr pass} {
  set added 0
  set removed 0
  foreach clock [dict keys $clock_bands] {
    set cb_pad_clock $clock
    set cb_want [dict create]
    # Top-level pads: the band roots and the tile pads
    set top {}
    dict for {key net} $ct_band_free {
      if {[lindex [split $key ,] 0] eq $clock} {
        lappend top "[[[$net getFirstOutput] getInst] getName]/A" reg
      }
    }
    dict for {key net} $ct_band_gates {
      if {[lindex [split $key ,] 0] eq $clock} {
        lappend top "[[[$net getFirstOutput] getInst] getName]/A" reg
      }
    }
    foreach {pad pin} [dict get $cb_tile_pads $clock] {
      lappend top $pad tile
    }
    # The target is the earliest that every top-level pad can reach,
    # counting the buffers that it and the register run could give up
    set shared_chain [expr {[llength [cb_chain [dict get $ct_register_root $clock]]] * $pad_step}]
    set value [dict create]
    set target -1e30
    foreach {pad side} $top {
      set v [expr {[cb_need $pad] + [cb_arrival $pad]}]
      dict set value $pad $v
      set floor [expr {$v - [llength [cb_chain $pad]] * $pad_step - ($side eq "reg" ? $shared_chain : 0.0)}]
      set target [expr {max($target, $floor)}]
    }
    # What the register side wants in common goes on the register run
    set shared 1e30
    foreach {pad side} $top {
      dict set cb_want $pad [expr {$target - [dict get $value $pad]}]
      if {$side eq "reg"} {
        set shared [expr {min($shared, [dict get $cb_want $pad])}]
      }
    }
    set shared [expr {max($shared, -$shared_chain)}]
    foreach {pad side} $top {
      if {$side eq "reg"} {
        dict set cb_want $pad [expr {[dict get $cb_want $pad] - $shared}]
      }
    }
    dict set cb_want [dict get $ct_register_root $clock] $shared

    set worst 0.0
    dict for {pad want} $cb_want {
      set worst [expr {max($worst, abs($want))}]
      set count [expr {int(round($want / $pad_step))}]
      if {$count > 0} {
        incr added $count
      } elseif {$count < 0} {
        set count [expr {-min(-$count, [llength [cb_chain $pad]])}]
        incr removed [expr {-$count}]
      }
      if {$count != 0} {
        cb_pad $pad $count
      }
    }
    puts [format "Pass %d, %s: registers' target %.1f ps at SS, register run pad %.1f ps, largest want %.1f ps" \
      $pass $clock $target $shared $worst]
  }
  puts "Pass $pass: $added pad buffers added, $removed removed, at $pad_step ps a buffer"
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Delay of a pad buffer, measured over every chain of two or more
  set chain_delay 0.0
  set chain_buffers 0
  foreach pad [dict keys $cb_kind] {
    set chain [cb_chain $pad]
    if {[llength $chain] >= 2} {
      set first "[[lindex $chain end] getName]/A"
      set chain_delay [expr {$chain_delay + [cb_arrival $pad] - [cb_arrival $first]}]
      incr chain_buffers [llength $chain]
    }
  }
  if {$chain_buffers > 0} {
    set pad_step [expr {$chain_delay / $chain_buffers}]
  }
  if {$added == 0 && $removed == 0} {
    break
  }
}

# Balance as built: each leaf root's register mean against its clock's
# mean, and each tile pin against its clock's register mean
foreach clock [dict keys $clock_bands] {
  set sum 0.0
  set count 0
  set means {}
  foreach name $ct_leaf_roots {
    lassign [cb_below $name] registers children
    if {[llength $registers] == 0} {
      continue
    }
    if {[dict get $ct_root_clock $name] ne $clock} {
      continue
    }
    set group 0.0
    foreach register $registers {
      set group [expr {$group + [cb_arrival $register]}]
    }
    lappend means [expr {$group / [llength $registers]}]
    set sum [expr {$sum + $group}]
    incr count [llength $registers]
  }
  set mean [expr {$sum / max(1, $count)}]
  puts [format "Clock %s at SS: %d registers, mean arrival %.1f ps, root means %.1f to %.1f ps" \
    $clock $count $mean [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  foreach {pad pin} [dict get $cb_tile_pads $clock] {
    puts [format "  %s at %.1f ps, %.1f ps ahead of the registers' mean (wanted %.1f)" \
      $pin [cb_arrival $pin] [expr {$mean - [cb_arrival $pin]}] [dict get $block_clock_latency_ps $clock]]
  }
}

# ----------------------------------------------------------------------
# 3b. Early registers
# ----------------------------------------------------------------------
# The pads balance the roots' means, not single registers. After the
# clock tree stage of run C27, on placement parasitics at SS, ten
# ring_clk registers (the ring reset synchronizer and eight ring_data
# flops at the die's south edge) hung on a copy of their band root's
# buffer and arrived 107 ps ahead of their clock's mean, and the input
# slice's u_splitter.head[84] hung on an upper net of its gate copy's
# tree, 62 ps ahead; on routed clocks they set the top's skew (128.9 ps
# on ring_clk) and the port skew miss at head[84] (run S9). Registers
# that arrive more than clock_trim_ps ahead of their clock's register
# mean get, for each net that drives them, a run of pad buffers between
# that net and them; the run's last buffer is the trunk cell where it
# drives more than two registers. Two passes, the first rounding down.
set trimmed_registers 0
set trim_buffers 0
if {[info exists clock_trim_ps]} {
  set trim_pad [ct_master $clock_pad_cell]
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set by_clock [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![ct_is_register $load]} {
          continue
        }
        set name [cb_pin_name $load]
        set clocks [get_property [get_pins $name] clocks]
        if {[llength $clocks] != 1} {
          continue
        }
        dict lappend by_clock [get_name $clocks] [list $load [cb_arrival $name]]
      }
    }
    set groups [dict create]
    dict for {clock entries} $by_clock {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      set mean [expr {$sum / [llength $entries]}]
      foreach entry $entries {
        lassign $entry load arrival
        if {$arrival < $mean - $clock_trim_ps} {
          dict lappend groups [[$load getNet] getName] [list $load [expr {$mean - $arrival}]]
        }
      }
    }
    set pass_registers 0
    dict for {net_name entries} $groups {
      set want 0.0
      foreach entry $entries {
        set want [expr {$want + [lindex $entry 1]}]
      }
      set want [expr {$want / [llength $entries]}]
      set count [expr {$pass == 1 ? int(floor($want / $pad_step)) : int(round($want / $pad_step))}]
      if {$count < 1} {
        continue
      }
      set net [$block findNet $net_name]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      for {set i 1} {$i <= $count} {incr i} {
        set master $trim_pad
        if {$i == $count && [llength $entries] > 2} {
          set master $trunk_master
        }
        set name ctrim_$trim_buffers
        incr trim_buffers
        set net [ct_buffer $name $master [microns $x] [microns $y] $net]
      }
      foreach entry $entries {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $net
      }
      puts [format "  %d registers on %s, %.1f ps early: %d buffers (%s first)" \
        [llength $entries] $net_name $want $count [cb_pin_name [lindex $entries 0 0]]]
      incr pass_registers [llength $entries]
    }
    puts "Trim pass $pass: $pass_registers registers more than $clock_trim_ps ps ahead of their clock's mean"
    incr trimmed_registers $pass_registers
    global_connect
    detailed_placement
  }
  estimate_parasitics -placement
}
puts "Early registers behind a run of their own: $trimmed_registers, $trim_buffers buffers"

# ----------------------------------------------------------------------
# 4. Enables and test enables of the gate copies
# ----------------------------------------------------------------------
# Copies stand in every band that their loads reach, so an enable may run
# the spine's length. repair_design buffers those nets; scan_en and
# test_mode are freed from case analysis meanwhile, since the command
# passes over a constant net (the stream gates' copies' test enables ran
# 2.2 ns of slew in run R4).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints func
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# 5. Timing repair
# ----------------------------------------------------------------------
# The stage's own repair stopped at RSZ-0060, the resizer's default
# allowance of buffers, with 7,598 hold endpoints found (trial with the
# stage's repair): 5% derates on a tree whose registers sit 760 ps behind
# the port take about 75 ps from every path that does not share most of
# it. This script therefore repairs as the stage would, with the
# allowance of clock_hold_buffer_percent, and then clears
# clock_tree_timing_repair for the rest of this stage only; the routing
# stage reads the settings afresh and repairs hold at global route.
set setup_margin [expr {[info exists ::env(RFE_SETUP_MARGIN)] ? $::env(RFE_SETUP_MARGIN) : 10}]
set hold_margin  [expr {[info exists ::env(RFE_HOLD_MARGIN)]  ? $::env(RFE_HOLD_MARGIN)  : 10}]
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
puts [format "Balanced tree: setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF)" \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
# The nets from input ports to the clock gates' enables are kept from
# the hold repairs (enable_paths.tcl), where the settings ask for it.
source flow/enable_paths.tcl
proc cb_kept_nets {} {
  global hold_keep_enable_paths
  if {![info exists hold_keep_enable_paths] || !$hold_keep_enable_paths} {
    return {}
  }
  set nets [enable_path_nets]
  puts "Nets from input ports to clock gate enables, kept from hold repair: [llength $nets]"
  return $nets
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set kept_nets [cb_kept_nets]
enable_paths_keep $kept_nets 1
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $clock_hold_buffer_percent
enable_paths_keep $kept_nets 0
read_constraints func
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set kept_nets [cb_kept_nets]
enable_paths_keep $kept_nets 1
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $clock_hold_buffer_percent
enable_paths_keep $kept_nets 0
read_constraints func

# ----------------------------------------------------------------------
# 6. Reset ports in shift
# ----------------------------------------------------------------------
# In shift each reset port is an input of its own clock, and its hold
# and removal checks count from the registers' mean clock arrival with
# early derates against the late arrival at its synchronizer's flops,
# with no common path to credit. One buffer from the port gave -121.6 ps
# of removal slack at SS (trial of this stage) and sign-off found -102 ps
# (run S5). The func constraints have no hold relation at these ports,
# so the repairs above pass them over. Here the ports take the shift
# mode's case analysis and minimum input delays for one hold repair with
# its own margin, and the func constraints are then restored. The reset
# release in func, bounded to 1000 ps, keeps over 900 ps of slack.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
unset_path_exceptions -hold -from $reset_ports
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]
puts [format "Reset ports in shift: hold %.1f ps (SS), %.1f ps (FF)" \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
repair_timing -hold -hold_margin $reset_hold_margin -allow_setup_violations
puts [format "Reset ports in shift after repair: hold %.1f ps (SS), %.1f ps (FF)" \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
unset_input_delay -min $reset_ports
read_constraints func

repair_design -slew_margin 15
global_connect
detailed_placement
estimate_parasitics -placement
set clock_tree_timing_repair 0
