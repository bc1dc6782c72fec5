# ======================================================================
# top_route_drivers.tcl  Move named drivers ahead of detailed routing
# ======================================================================

# Each cell of route_moved_drivers moves down by route_driver_rows rows,
# keeping its column, and the incremental global router routes its nets
# again.
global_route -start_incremental
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name $route_moved_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top_route_drivers.tcl: no cell $name"
  }
  set location [$inst getLocation]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $route_driver_rows * $row_height}]
  puts "moved $name from ([join $location ,]) down by $route_driver_rows rows"
}
detailed_placement
check_placement -verbose
global_route -end_incremental
foreach name $route_moved_drivers {
  puts "$name at ([join [[$block findInst $name] getLocation] ,]) [[$block findInst $name] getOrient]"
}
