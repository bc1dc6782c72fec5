# ======================================================================
# enable_paths.tcl  Nets from the input ports to the clock gates' enables
# ======================================================================
# Hold repair puts its delay at the first driver of a failing path whose
# loads miss hold, so on a port that feeds both registers and a clock
# gate's enable the delay lands on the port's own net, which every load
# shares. At run S9 four hold buffers stood between m_axis_tready[2] and
# its gate logic, for the hold of three of the output stream's flags,
# and the enable of the gate copy that the same logic drives, clocked
# about 200 ps ahead of the registers' mean, missed setup by 17.5 ps.
# A gate's enable needs no hold delay of its own, since its clock comes
# ahead of its leaves'. enable_path_nets returns the nets that lie on a
# path from an input port to a clock gate's enable, within depth cells;
# a hold repair that marks them do-not-touch puts its delay on the
# branches that lead to the registers instead.

proc ep_stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]
    || [string match ICG* [$master getName]]}]
}

proc ep_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}}]
}

proc enable_path_nets {{depth 16}} {
  set block [ord::get_db_block]

  # Backward from every clock gate's enable
  set back [dict create]
  set todo {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable [$inst findITerm ENA]
      if {$enable ne "NULL" && [ep_signal [$enable getNet]]} {
        lappend todo [list [$enable getNet] 0]
      }
    }
  }
  while {[llength $todo] > 0} {
    lassign [lindex $todo end] net level
    set todo [lreplace $todo end end]
    if {[dict exists $back [$net getName]]} {
      continue
    }
    dict set back [$net getName] 1
    set driver [$net getFirstOutput]
    if {$level >= $depth || $driver eq "NULL" || [ep_stops [$driver getInst]]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [ep_signal [$iterm getNet]]} {
        lappend todo [list [$iterm getNet] [expr {$level + 1}]]
      }
    }
  }

  # Forward from every input port, keeping the nets also found above
  set found [dict create]
  set todo {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [ep_signal [$bterm getNet]]} {
      lappend todo [list [$bterm getNet] 0]
    }
  }
  set seen [dict create]
  while {[llength $todo] > 0} {
    lassign [lindex $todo end] net level
    set todo [lreplace $todo end end]
    if {[dict exists $seen [$net getName]] || ![dict exists $back [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict set found [$net getName] $net
    if {$level >= $depth} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [ep_stops [$load getInst]]} {
        continue
      }
      foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal] && [ep_signal [$iterm getNet]]} {
          lappend todo [list [$iterm getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return [dict values $found]
}

# Marks or clears the nets as do-not-touch for the resizer
proc enable_paths_keep {nets keep} {
  foreach net $nets {
    $net setDoNotTouch $keep
  }
}
