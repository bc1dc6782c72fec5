# ======================================================================
# eco_size.tcl  Setup sizing on the routed database
# ======================================================================
# Sourced by the hold buffer stage (eco_hold.tcl) after it has read the
# database, both corners and the swap ECO's parasitics, and before its
# hold buffers. Where setup at SS is under eco_size_setup_margin (ps),
# each buffer and inverter on the failing paths is tried one drive
# strength up, in its own threshold flavour; a change is kept only where
# the path's endpoint gains at least eco_size_min_gain ps at SS, and no
# endpoint that the cell reaches is left with hold slack (either corner)
# both below eco_size_hold_floor ps and lower than before the change. The swap ECO before this changes flavours only, and a path whose
# cells are all SLVT already (a wire across the die driven by buffers of
# the placement's repair) is left to this stage.
#
# A larger cell is wider, so the resized cells are returned to the
# caller in eco_size_resized, which the legaliser leaves free while every
# other placed cell is locked. Their nets keep the swap ECO's parasitics
# until the stage routes the top again, so the slack printed here lacks
# only the change of each pin's place.
#
# Settings (the level's ECO settings):
#   eco_size_setup_margin  endpoints under it are worked on (ps); unset
#                          leaves the stage out
#   eco_size_min_gain      gain at the endpoint that a change must bring
#                          (ps, 0.5 unless set)
#   eco_size_hold_floor    hold slack that a change may not break
#                          (ps, 2 unless set)
#   eco_size_rounds        passes over the failing paths (4 unless set)

set eco_size_resized [dict create]

# One size up within a family, by the cell's base name. The ladders hold
# the drives that each flavour of the library has.
set eco_size_ladder [dict create \
  BUFx2   BUFx3   BUFx3   BUFx4   BUFx4   BUFx5   BUFx4f  BUFx6f  BUFx5  BUFx6f \
  BUFx6f  BUFx8   BUFx8   BUFx10  BUFx10  BUFx12f BUFx12  BUFx12f BUFx12f BUFx16f \
  BUFx16f BUFx24 \
  INVx1   INVx2   INVx2   INVx3   INVx3   INVx4   INVx4   INVx5   INVx5  INVx6 \
  INVx6   INVx8   INVx8   INVx11  INVx11  INVx13]

proc eco_size_bigger {master} {
  global eco_size_ladder
  if {![regexp {^([A-Z]+x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> base flavour]} {
    return ""
  }
  if {![dict exists $eco_size_ladder $base]} {
    return ""
  }
  set bigger [dict get $eco_size_ladder $base]_$flavour
  set cells [get_lib_cells -quiet */$bigger]
  if {[llength $cells] == 0} {
    return ""
  }
  if {[get_property [lindex $cells 0] dont_use]} {
    return ""
  }
  return $bigger
}

proc eco_size_setup {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
}

# Worst hold slack, at either corner, over the endpoints that a cell's
# output reaches. Times from get_property are in ps, the Liberty unit.
proc eco_size_hold_after {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    foreach end [find_timing_paths -through $pin -path_delay min -group_path_count 20 \
        -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set size_margin [expr {[info exists eco_size_setup_margin] ? $eco_size_setup_margin : ""}]
if {$size_margin eq ""} {
  puts "No setup margin for sizing in this level's settings: no cell is resized"
} else {
  set min_gain   [expr {[info exists eco_size_min_gain] ? $eco_size_min_gain : 0.5}]
  set hold_floor [expr {[info exists eco_size_hold_floor] ? $eco_size_hold_floor : 2.0}]
  set rounds     [expr {[info exists eco_size_rounds] ? $eco_size_rounds : 4}]
  set tried [dict create]
  puts [format "Sizing: setup %.1f ps (SS) before, margin %.1f ps" [eco_size_setup] $size_margin]
  for {set round 1} {$round <= $rounds} {incr round} {
    set kept 0
    # The paths are read in whole before any change, since a changed
    # cell leaves the timer's path objects stale (reading them after one
    # aborted the session); instances and pins stay valid.
    set trials {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $size_margin] {
      set end_pin [get_property $end endpoint]
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        lappend trials [list [get_cells -of_objects $pin] $end_pin]
      }
    }
    foreach trial $trials {
      lassign $trial cell end_pin
      set name   [[sta::sta_to_db_inst $cell] getName]
      set master [get_property $cell ref_name]
      set bigger [eco_size_bigger $master]
      if {$bigger eq "" || [dict exists $tried "$name $master"]} {
        continue
      }
      dict set tried "$name $master" 1
      set before [get_property $end_pin slack_max]
      set hold_before [eco_size_hold_after $cell]
      replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
      set after [get_property $end_pin slack_max]
      set hold  [eco_size_hold_after $cell]
      if {$after - $before < $min_gain
          || ($hold ne "" && $hold < $hold_floor && $hold < $hold_before - 0.1)} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      dict set eco_size_resized $name $bigger
      incr kept
      puts [format "  %s: %s to %s, %s %.1f to %.1f ps, hold %s ps" $name $master $bigger \
        [get_full_name $end_pin] $before $after [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    }
    puts [format "Sizing round %d: %d cells resized, setup %.1f ps (SS) on the earlier wires" \
      $round $kept [eco_size_setup]]
    if {$kept == 0} {
      break
    }
  }
  puts "Cells resized for setup: [dict size $eco_size_resized]"
}
