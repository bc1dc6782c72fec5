# ======================================================================
# tile_clock_balance.tcl  Balance of the tile's gated clock branches
# ======================================================================

# The tree builder balances each clock gate's branch only down to the
# gate. In run B12 the registers behind the gates at the end of a long
# delay chain came 50 ps after their clock's mean, and two registers that
# the stage's nearest-leaf step had hung on a net feeding gates came
# 110 ps before it. Every register of a clock is brought here within
# clock_balance_window_ps of the clock's mean arrival at SS, in passes
# that time the tree afresh.

# ----------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------
proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance_output {inst} {
  set pin [expr {[balance_is_gate $inst] ? "GCLK" : "Y"}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Register clock pins below a net, through buffers and clock gates
proc balance_registers {net} {
  set registers {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$current eq "NULL"} {
      continue
    }
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_register_clock $load]} {
        lappend registers $load
      } elseif {[balance_is_buffer $inst] || ([balance_is_gate $inst] && [[$load getMTerm] getName] eq "CLK")} {
        lappend todo [balance_output $inst]
      }
    }
  }
  return $registers
}

# Buffers and gates below a net, which a change above moves as well
proc balance_subtree {net} {
  set insts {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$current eq "NULL"} {
      continue
    }
    foreach load [$current getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ([balance_is_buffer $inst] || [balance_is_gate $inst])} {
        lappend insts [$inst getName]
        lappend todo [balance_output $inst]
      }
    }
  }
  return $insts
}

proc balance_stats {registers} {
  set sum 0.0
  set low 1e30
  set high -1e30
  foreach iterm $registers {
    set value [clock_arrival $iterm]
    set sum [expr {$sum + $value}]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list [expr {$sum / [llength $registers]}] $low $high]
}

proc balance_pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# The net at the head of a register's gated branch: up through buffers
# to a clock gate's output or the clock port
proc balance_branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Buffers in front of a clock input pin, placed at its instance
proc balance_pad {pin count} {
  global block balance_master pad_count
  lassign [[$pin getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$pin getNet]
    set name ctpad_tile_$pad_count
    incr pad_count
    set buffer [odb::dbInst_create $block $balance_master $name]
    set out [odb::dbNet_create $block ${name}_o]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $pin disconnect
    $pin connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------
set balance_master [[ord::get_db] findMaster $clock_pad_cell]
if {$balance_master eq "NULL"} {
  error "tile_clock_balance: no cell $clock_pad_cell"
}
set pad_step $clock_pad_step_ps
set pad_count 0
set balance_reach [dbu $clock_balance_reach_um]
set window $clock_balance_window_ps

for {set pass 1} {$pass <= $clock_pad_passes} {incr pass} {
  set ::clock_tree_built 1
  read_constraints func
  estimate_parasitics -placement

  # Mean arrival of each clock's registers
  set sum [dict create]
  set count [dict create]
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![is_register_clock $clock_pin]} {
      continue
    }
    set source [[clock_source [$clock_pin getNet]] getName]
    dict set clock_of [$inst getName] $source
    if {![dict exists $sum $source]} {
      dict set sum $source 0.0
    }
    dict set sum $source [expr {[dict get $sum $source] + [clock_arrival $clock_pin]}]
    dict incr count $source
  }
  set target [dict create]
  dict for {source total} $sum {
    dict set target $source [expr {$total / [dict get $count $source]}]
  }

  # Change points in order of arrival, so that a branch is judged before
  # the branches below it. A point below one changed in this pass waits
  # for the next pass.
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match delaybuf_* $name]} {
      set up [[[$inst findITerm A] getNet] getFirstOutput]
      if {$up eq "NULL" || ![string match delaybuf_* [[$up getInst] getName]]} {
        lappend points [list [balance_pin_arrival $inst A] chain $inst]
      }
    } elseif {[balance_is_gate $inst]} {
      lappend points [list [balance_pin_arrival $inst CLK] pad $inst]
    } elseif {[balance_is_buffer $inst] && ![string match ctpad_* $name]} {
      set leaf 1
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && ![is_register_clock $load]} {
          set leaf 0
          break
        }
      }
      if {$leaf} {
        lappend points [list [balance_pin_arrival $inst A] pad $inst]
      }
    }
  }
  set points [lsort -real -index 0 $points]

  set moved [dict create]
  set removed 0
  set added 0
  foreach point $points {
    lassign $point arrival kind inst
    if {[dict exists $moved [$inst getName]]} {
      continue
    }

    # Chain: the buffers in a row from the head, each driving the next
    if {$kind eq "chain"} {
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
      set below [[[lindex $chain end] findITerm Y] getNet]
    } else {
      set below [balance_output $inst]
    }
    set registers [balance_registers $below]
    if {[llength $registers] == 0} {
      continue
    }
    set source [dict get $clock_of [[[lindex $registers 0] getInst] getName]]
    set goal [dict get $target $source]
    lassign [balance_stats $registers] mean low high

    if {$kind eq "chain" && $mean > $goal} {
      # The chain's own delay per buffer sets the count
      set tail [lindex $chain end]
      set per_buffer [expr {([balance_pin_arrival $tail Y] - [balance_pin_arrival $inst A]) / [llength $chain]}]
      if {$per_buffer <= 0.0} {
        continue
      }
      set remove [expr {int(round(($mean - $goal) / $per_buffer))}]
      set remove [expr {min($remove, int(floor(($low - $goal + $window) / $per_buffer)), [llength $chain])}]
      if {$remove <= 0} {
        continue
      }
      set head [$inst getName]
      foreach name [balance_subtree $below] {
        dict set moved $name 1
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
      }
      incr removed $remove
      puts [format "Pass %d: chain %s, %d registers at %.1f ps against %.1f, %d of %d buffers removed" \
        $pass $head [llength $registers] $mean $goal $remove [llength $chain]]
      continue
    }

    # Pad: buffers in front of the input of a gate, a leaf buffer or a
    # chain, where a register below lies outside the window
    if {$low >= $goal - $window || $mean >= $goal} {
      continue
    }
    set add [expr {int(round(($goal - $mean) / $pad_step))}]
    set add [expr {min($add, int(floor(($goal + $window - $high) / $pad_step)))}]
    if {$add <= 0} {
      continue
    }
    foreach name [concat [list [$inst getName]] [balance_subtree $below]] {
      dict set moved $name 1
    }
    balance_pad [$inst findITerm [expr {[balance_is_gate $inst] ? "CLK" : "A"}]] $add
    incr added $add
    puts [format "Pass %d: %s, %d registers at %.1f ps against %.1f, %d pad buffers" \
      $pass [$inst getName] [llength $registers] $mean $goal $add]
  }

  # A register still outside the window joins the register leaf of its
  # own gated branch, within reach, whose registers lie nearest the
  # clock's mean. An early register without such a leaf is padded at its
  # own clock pin.
  set rejoined 0
  if {$removed == 0 && $added == 0} {
    set leaf_means [dict create]
    foreach inst [$block getInsts] {
      if {![dict exists $clock_of [$inst getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      set goal [dict get $target [dict get $clock_of [$inst getName]]]
      set arrival [clock_arrival $clock_pin]
      if {abs($arrival - $goal) <= $window} {
        continue
      }
      lassign [$clock_pin getAvgXY] found pin_x pin_y
      set best ""
      set best_error $window
      foreach leaf [clock_tree_nets [balance_branch_root [$clock_pin getNet]]] {
        set driver [$leaf getFirstOutput]
        if {$leaf eq [$clock_pin getNet] || $driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $balance_reach || [llength [$leaf getITerms]] > $leaf_max_sinks} {
          continue
        }
        if {![dict exists $leaf_means [$leaf getName]]} {
          set loads {}
          set register_leaf 1
          foreach load [$leaf getITerms] {
            if {[is_register_clock $load]} {
              lappend loads $load
            } elseif {[$load isInputSignal]} {
              set register_leaf 0
            }
          }
          set value [expr {$register_leaf && [llength $loads] > 0 ? [lindex [balance_stats $loads] 0] : 1e30}]
          dict set leaf_means [$leaf getName] $value
        }
        set error [expr {abs([dict get $leaf_means [$leaf getName]] - $goal)}]
        if {$error < $best_error} {
          set best $leaf
          set best_error $error
        }
      }
      if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr rejoined
        puts [format "Pass %d: %s at %.1f ps against %.1f joins %s" $pass [$inst getName] $arrival $goal [$best getName]]
      } elseif {$arrival < $goal} {
        set add [expr {int(round(($goal - $arrival) / $pad_step))}]
        balance_pad $clock_pin $add
        incr added $add
        puts [format "Pass %d: %s at %.1f ps against %.1f, %d pad buffers at its clock pin" \
          $pass [$inst getName] $arrival $goal $add]
      } else {
        puts [format "Pass %d: %s at %.1f ps against %.1f, no leaf within reach" $pass [$inst getName] $arrival $goal]
      }
    }
  }

  puts "Pass $pass: $removed chain buffers removed, $added pad buffers added, $rejoined registers moved"
  if {$added > 0} {
    detailed_placement
  }

  # Delay of a pad buffer, measured on every pad of the pass
  set pad_delay 0.0
  set pad_buffers 0
  if {$added > 0} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
      if {[string match ctpad_tile_* [$inst getName]]} {
        set pad_delay [expr {$pad_delay + [balance_pin_arrival $inst Y] - [balance_pin_arrival $inst A]}]
        incr pad_buffers
      }
    }
    set pad_step [expr {$pad_delay / $pad_buffers}]
    puts [format "Pad buffer delay %.1f ps at SS" $pad_step]
  }
  if {$removed == 0 && $added == 0 && $rejoined == 0} {
    break
  }
}

# ----------------------------------------------------------------------
# Balance as built
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set low [dict create]
set high [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![is_register_clock $clock_pin]} {
    continue
  }
  set source [[clock_source [$clock_pin getNet]] getName]
  set arrival [clock_arrival $clock_pin]
  if {![dict exists $low $source]} {
    dict set low $source $arrival
    dict set high $source $arrival
  }
  dict set low $source [expr {min([dict get $low $source], $arrival)}]
  dict set high $source [expr {max([dict get $high $source], $arrival)}]
}
dict for {source value} $low {
  puts [format "Clock %s at SS after balance: registers %.1f to %.1f ps, spread %.1f ps" \
    $source $value [dict get $high $source] [expr {[dict get $high $source] - $value}]]
}
