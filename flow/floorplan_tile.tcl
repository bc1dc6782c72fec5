# ======================================================================
# floorplan_tile.tcl  Tile outline, east edge pins and taps
# ======================================================================

source flow/common.tcl
load_stage
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The core is sized from the netlist with its scan flops, so the target
# utilization holds for the cells that will be placed.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set site_width  0.054
set row_height  0.270
set core_width  [expr {sqrt($cell_area / $utilization / $aspect_ratio)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Tile core %.3f x %.3f um, die %.3f x %.3f um, cell area %.1f um2, utilization %.3f" \
  $core_width $core_height $die_width $die_height $cell_area [expr {$cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
set pin_count [place_edge_pins $pin_edge $pin_order $pin_layers $core_margin [expr {$core_margin + $core_height}]]
puts "Placed $pin_count pins on the $pin_edge edge"

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set tap_cell TAPCELL_ASAP7_75t_[string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage
