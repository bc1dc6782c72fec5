# ======================================================================
# route_pin_guides.tcl  Guides over macro pins that cross a gcell edge
# ======================================================================

# Clock nets are routed on M4 and above. A hard block's clock pin on M4
# that crosses a gcell edge had its net's M4 guide in one of the two
# gcells only, and the detailed router's check then found the driver's
# side of the net unjoined to the wires at the pin (DRT-0206, runs R19
# and R20). Each such pin gets a guide on its layer in every gcell that
# it touches.
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc gcell_spans {edges low high} {
  set spans {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set start [lindex $edges $index]
    set end   [lindex $edges [expr {$index + 1}]]
    if {$end > $low && $start < $high} {
      lappend spans [list $start $end]
    }
  }
  return $spans
}

set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getGuides]] == 0} continue
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] == 0} continue
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set pin   [$iterm getBBox]
    set xs [gcell_spans $grid_x [$pin xMin] [$pin xMax]]
    set ys [gcell_spans $grid_y [$pin yMin] [$pin yMax]]
    if {[llength $xs] < 2 && [llength $ys] < 2} continue
    foreach x $xs {
      foreach y $ys {
        set covered 0
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {[$guide getLayer] eq $layer && [$box xMin] <= [lindex $x 0] && [$box xMax] >= [lindex $x 1]
              && [$box yMin] <= [lindex $y 0] && [$box yMax] >= [lindex $y 1]} {
            set covered 1
          }
        }
        if {$covered} continue
        set box [odb::Rect]
        $box init [lindex $x 0] [lindex $y 0] [lindex $x 1] [lindex $y 1]
        set guide [odb::dbGuide_create $net $layer $layer $box 0]
        $guide setIsConnectedToTerm 1
        incr added
        puts "guide [$layer getName] ([lindex $x 0],[lindex $y 0])-([lindex $x 1],[lindex $y 1]) for [$net getName] at [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "Guides added over pins that cross a gcell edge: $added"
