# ======================================================================
# ci_checks.tcl  Constraint, placement and supply checks for CI
# ======================================================================

source flow/common.tcl
load_stage

set extra_sdc [expr {[info exists ::env(RFE_EXTRA_SDC)] ? $::env(RFE_EXTRA_SDC) : ""}]

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------
# Every message goes to the log, which the Makefile scans for unmatched
# names, so a warning that the tool does not stop on still fails CI.
set mode $::env(RFE_MODE)
puts "CHECK mode $mode"
read_constraints $mode
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# ----------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------
check_placement -verbose

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "CHECK illegal macro [$inst getName]: outside the die"
    incr illegal
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "CHECK illegal macro [$inst getName]: off the manufacturing grid"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "CHECK illegal macro [$inst getName]: not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
}
puts "CHECK illegal macros: $illegal"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
check_supply_pins
puts "CHECK supplies connected"
