# ======================================================================
# floorplan_top.tcl  Spine, tiles, halo macros, edge pins and taps
# ======================================================================

source flow/common.tcl
source flow/macro_tracks.tcl
load_stage
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Blocks by tile
# ----------------------------------------------------------------------
# Tiles and halo macros are found by master, and each is given the tile
# number that its instance name carries (g_tile[3].u_tile).
proc tile_number {inst} {
  if {![regexp {(\d+)} [$inst getName] -> number]} {
    error "no tile number in [$inst getName]"
  }
  return $number
}

set tiles   [dict create]
set low_ram [dict create]
set high_ram [dict create]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rfe_tile        { dict set tiles    [tile_number $inst] $inst }
    fakeram_256x128 { dict set low_ram  [tile_number $inst] $inst }
    fakeram7_256x32 { dict set high_ram [tile_number $inst] $inst }
  }
}
foreach group {tiles low_ram high_ram} {
  if {[dict size [set $group]] != 8} {
    error "expected 8 instances in $group, found [dict size [set $group]]"
  }
}

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------
set tile_master [$db findMaster rfe_tile]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set low_master  [$db findMaster fakeram_256x128]
set high_master [$db findMaster fakeram7_256x32]
set low_width   [microns [$low_master getWidth]]
set low_height  [microns [$low_master getHeight]]
set high_width  [microns [$high_master getWidth]]
set high_height [microns [$high_master getHeight]]

# Tiles stand on a grid that keeps their M4 pins on the top's tracks and
# rows, and the channel is the smallest that reaches that grid.
set tile_pitch   [expr {ceil(($tile_height + $tile_channel_min) / $tile_grid) * $tile_grid}]
set tile_channel [expr {$tile_pitch - $tile_height}]
if {$tile_channel > $tile_channel_max} {
  error [format "tile channel %.2f um exceeds %.2f um" $tile_channel $tile_channel_max]
}

# Halo pin span along the tile's pin edge
set halo_low  $tile_height
set halo_high 0.0
foreach mterm [$tile_master getMTerms] {
  if {![string match halo_* [$mterm getName]]} {
    continue
  }
  set box [$mterm getBBox]
  set halo_low  [expr {min($halo_low,  [microns [$box yMin]])}]
  set halo_high [expr {max($halo_high, [microns [$box yMax]])}]
}
set halo_centre [expr {($halo_low + $halo_high) / 2}]

# The two macros of a tile stand one above the other where both fit within
# the tile's height, so that neither pin edge faces the other macro, and
# side by side otherwise.
set stack_height [expr {$low_height + $macro_channel + $high_height}]
set stacked      [expr {$stack_height <= $tile_height}]
if {$stacked} {
  set macro_column [expr {$block_halo + max($low_width, $high_width) + $block_halo}]
} else {
  set macro_column [expr {$block_halo + $high_width + $macro_channel + $low_width + $block_halo}]
}
set die_width    [expr {2 * ($core_margin + $tile_width + $macro_column) + $spine_centre_width}]
set die_width    [expr {ceil($die_width / $tile_grid) * $tile_grid}]
set die_height   [expr {$south_band + 4 * $tile_height + 3 * $tile_channel + $north_band}]
set die_height   [expr {ceil($die_height / $tile_grid) * $tile_grid}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Top die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um, macros %s" \
  $die_width $die_height $tile_width $tile_height $tile_channel [expr {$die_width - 2 * ($core_margin + $tile_width)}] \
  [expr {$stacked ? "stacked" : "side by side"}]]

# ----------------------------------------------------------------------
# Tiles and halo macros
# ----------------------------------------------------------------------
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set site_width 0.054
set row_height 0.270
set west_tile_x  $core_margin
set east_tile_x  [expr {$die_width - $core_margin - $tile_width}]
set west_tile_x  [snap $west_tile_x $site_width]
set east_tile_x  [expr {floor($east_tile_x / $site_width) * $site_width}]

foreach side {west east} {
  set numbers [set tile_$side]
  foreach number $numbers {
    # West tiles run from south to north and east tiles from north to
    # south, so the ring passes round the spine.
    set row [lsearch $numbers $number]
    if {$side eq "east"} {
      set row [expr {3 - $row}]
    }
    set tile_y [expr {$south_band + $row * $tile_pitch}]
    set tile_y [expr {ceil($tile_y / $tile_grid) * $tile_grid}]

    if {$stacked} {
      set stack_y [expr {$tile_y + $halo_centre - $stack_height / 2}]
      set stack_y [expr {min(max($stack_y, $tile_y), $tile_y + $tile_height - $stack_height)}]
      set high_y  [snap $stack_y $row_height]
      set ram_y   [snap [expr {$stack_y + $high_height + $macro_channel}] $row_height]
    } else {
      set ram_y [expr {$tile_y + $halo_centre - $low_height / 2}]
      set ram_y [expr {min(max($ram_y, $tile_y), $tile_y + max(0.0, $tile_height - $low_height))}]
      set ram_y [snap $ram_y $row_height]
      set high_y [snap [expr {$tile_y + $halo_centre - $high_height / 2}] $row_height]
    }

    if {$side eq "west"} {
      set tile_x [set west_tile_x]
      if {$stacked} {
        set low_x  [snap [expr {$tile_x + $tile_width + $block_halo}] $site_width]
        set high_x [snap [expr {$low_x + $low_width - $high_width}] $site_width]
      } else {
        set high_x [snap [expr {$tile_x + $tile_width + $block_halo}] $site_width]
        set low_x  [snap [expr {$high_x + $high_width + $macro_channel}] $site_width]
      }
    } else {
      set tile_x [set east_tile_x]
      if {$stacked} {
        set low_x  [snap [expr {$tile_x - $block_halo - $low_width}] $site_width]
        set high_x $low_x
      } else {
        set high_x [snap [expr {$tile_x - $block_halo - $high_width}] $site_width]
        set low_x  [snap [expr {$high_x - $macro_channel - $low_width}] $site_width]
      }
    }
    set tile_orient  [set tile_${side}_orient]
    set macro_orient [set macro_${side}_orient]

    place_macro -macro_name [[dict get $tiles $number] getName] \
      -location [list $tile_x $tile_y] -orientation $tile_orient -exact
    place_macro -macro_name [[dict get $high_ram $number] getName] \
      -location [list $high_x $high_y] -orientation $macro_orient -exact
    place_macro -macro_name [[dict get $low_ram $number] getName] \
      -location [list $low_x $ram_y] -orientation $macro_orient -exact
  }
}

# ----------------------------------------------------------------------
# Halo macro pins on M4 tracks
# ----------------------------------------------------------------------
# The halo macros' signal pins are M4 squares on the pin edge, reached
# only along M4. With the macros snapped to the rows alone, every pin of
# the u_low macros lay 12 nm off the M4 tracks (DRT-0419), and the
# detailed router joined the clock pins of two of them by a via whose
# centre missed the pin, then stopped with DRT-0206 (runs R19 to R21).
# Each macro moves up by whole rows until its pins' centres are on M4
# tracks, staying within its tile's height and clear of the macro below.
set m4_pitch_rows 8
foreach number [dict keys $tiles] {
  set tile_box [[dict get $tiles $number] getBBox]
  foreach group {high_ram low_ram} {
    set inst [dict get [set $group] $number]
    set moved 0
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    while {[dict keys [pin_track_offsets $inst M4]] ne {0}} {
      if {$moved == $m4_pitch_rows} {
        error "[$inst getName]: no row within $m4_pitch_rows puts its pins on M4 tracks"
      }
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + [dbu $row_height]}]
      incr moved
    }
    $inst setPlacementStatus $status
    if {[[$inst getBBox] yMax] > [$tile_box yMax]} {
      error "[$inst getName] moved $moved rows up past its tile's top edge"
    }
    if {$moved > 0} {
      puts [format "%s moved %d rows up to put its pins on M4 tracks" [$inst getName] $moved]
    }
  }
  set high_box [[dict get $high_ram $number] getBBox]
  set low_box  [[dict get $low_ram $number] getBBox]
  if {$stacked && [microns [expr {[$low_box yMin] - [$high_box yMax]}]] < $macro_channel - $row_height} {
    error "tile $number: the halo macros stand closer than the macro channel"
  }
}

# ----------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------
# Rows are removed over the macro columns for the whole die height. The
# short row pieces beside the smaller macro would otherwise be cut off
# from the M5 straps, which pdngen cannot repair.
set west_column [list [expr {$west_tile_x + $tile_width}] \
  [expr {$west_tile_x + $tile_width + $macro_column}]]
set east_column [list [expr {$east_tile_x - $macro_column}] $east_tile_x]

foreach row [$block getRows] {
  set origin     [$row getOrigin]
  set row_site   [$row getSite]
  set step       [$row getSpacing]
  set row_low    [lindex $origin 0]
  set row_high   [expr {$row_low + [$row getSiteCount] * $step}]
  set row_y      [lindex $origin 1]
  set row_orient [$row getOrient]
  set row_name   [$row getName]

  set pieces [list [list $row_low $row_high]]
  foreach column [list $west_column $east_column] {
    set cut_low  [dbu [lindex $column 0]]
    set cut_high [dbu [lindex $column 1]]
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$high <= $cut_low || $low >= $cut_high} {
        lappend kept $piece
        continue
      }
      if {$low < $cut_low} {
        lappend kept [list $low $cut_low]
      }
      if {$high > $cut_high} {
        lappend kept [list $cut_high $high]
      }
    }
    set pieces $kept
  }

  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set low   [expr {int(ceil(double($low) / $step)) * $step}]
    set sites [expr {($high - $low) / $step}]
    if {$sites < 10} {
      continue
    }
    odb::dbRow_create $block ${row_name}_$index $row_site $low $row_y $row_orient HORIZONTAL $sites $step
    incr index
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
set edge_low  $core_margin
set edge_high [expr {$die_width - $core_margin}]
set south_count [place_edge_pins south $south_pins $south_layers $edge_low $edge_high]

# The west tiles' output streams leave over the west tiles and the east
# tiles' over the east tiles. Pins over the spine put their port buffers
# inside the output stream fence, and 262 cells found no legal site when
# the fence filled the spine's end (run P8).
set half [expr {[llength $north_pins] / 2}]
set north_count [place_edge_pins north [lrange $north_pins 0 [expr {$half - 1}]] $north_layers \
  $edge_low [lindex $west_column 0]]
incr north_count [place_edge_pins north [lrange $north_pins $half end] $north_layers \
  [lindex $east_column 1] $edge_high]
puts "Placed $south_count pins on the south edge and $north_count on the north edge"

# ----------------------------------------------------------------------
# Output stream region
# ----------------------------------------------------------------------
# The registers that drive the output streams are fenced into the spine's
# end north of the tiles. Placed freely they sat near the tiles, 300 um
# from their ports, and the 550 ps port budgets failed by up to 266 ps.
# The placer reads the fence from a group in an exclusive region. The
# fence stops at the macro columns, because port buffers left in a fence
# over the tiles found no legal row within reach. While the last stage's
# skid entry loaded on the ready, the ready's fan-out (5,160 cells with
# the gated registers) was left out: fenced, it found no legal site (run
# P9, trials G1 to G5 in record top_stream_fence.rst), and left free, it
# lay halfway down the spine and missed its budget (runs P12, S5, S6).
# With the skid entry loading on any beat accepted behind a full main
# entry, the ready reaches a few registers a stream, which join the fence.
set band_low [expr {$die_height - $north_band + $block_halo}]
foreach inst [dict values $tiles] {
  set band_low [expr {max($band_low, [microns [[$inst getBBox] yMax]] + $block_halo)}]
}
set region [odb::dbRegion_create $block output_streams]
odb::dbBox_create $region [dbu [lindex $west_column 1]] [dbu $band_low] \
  [dbu [lindex $east_column 0]] [dbu [expr {$die_height - $core_margin}]]
$region setRegionType EXCLUSIVE
set stream_group [odb::dbGroup_create $region output_streams]

set stream_registers [get_fanin -to [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast}] \
  -flat -startpoints_only -only_cells]
# The registers that m_axis_tready reaches join them: each stream's last
# stage takes the ready into its main entry's clock gate and its three
# state flags (main_valid, skid_valid, in_ready) only, since its skid
# entry loads on any beat accepted behind a full main entry.
set ready_registers {}
foreach cell [get_fanout -from [get_ports m_axis_tready] -flat -endpoints_only -only_cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend ready_registers $cell
  }
}
puts "Registers that m_axis_tready reaches: [llength $ready_registers]"
set members 0
foreach cell [concat $stream_registers $ready_registers] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
    $stream_group addInst $inst
    incr members
  }
}
puts [format "Output stream region %.2f um high with %d registers" \
  [expr {$die_height - $core_margin - $band_low}] $members]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set tap_cell TAPCELL_ASAP7_75t_[string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# ----------------------------------------------------------------------
# Registers fixed beside their pins
# ----------------------------------------------------------------------
# The two sections below fix registers on free sites of the rows, before
# placement, so that the placer treats them as obstacles and builds the
# rest of the logic round them.
# Free intervals of each row, in dbu, keyed by the row's y
set row_free [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}]
  dict lappend row_free $row_y [list $row_x $row_end]
  dict set row_orients $row_y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_free]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMax]} {
      break
    }
    if {$y < [$box yMin]} {
      continue
    }
    set kept {}
    foreach interval [dict get $row_free $y] {
      lassign $interval low high
      if {$high <= [$box xMin] || $low >= [$box xMax]} {
        lappend kept $interval
        continue
      }
      if {$low < [$box xMin]} {
        lappend kept [list $low [$box xMin]]
      }
      if {$high > [$box xMax]} {
        lappend kept [list [$box xMax] $high]
      }
    }
    dict set row_free $y $kept
  }
}

# Takes the free sites nearest to x in the row at y for a cell of the
# given width; returns the cell's left edge.
proc slice_take {y x width step} {
  upvar row_free row_free
  set best ""
  set best_distance 1e30
  set index 0
  foreach interval [dict get $row_free $y] {
    lassign $interval low high
    if {$high - $low >= $width} {
      set left [expr {$x - $width / 2}]
      set left [expr {$low + int(round(double($left - $low) / $step)) * $step}]
      set left [expr {max($low, min($high - $width - (($high - $low) % $step), $left))}]
      if {$left + $width <= $high} {
        set distance [expr {abs($left + $width / 2 - $x)}]
        if {$distance < $best_distance} {
          set best [list $index $left]
          set best_distance $distance
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no room in the row at [microns $y] um"
  }
  lassign $best index left
  lassign [lindex [dict get $row_free $y] $index] low high
  set pieces {}
  if {$left > $low} {
    lappend pieces [list $low $left]
  }
  if {$high > $left + $width} {
    lappend pieces [list [expr {$left + $width}] $high]
  }
  dict set row_free $y [lreplace [dict get $row_free $y] $index $index {*}$pieces]
  return $left
}

# Takes the free sites nearest to (x, y) over the rows within reach dbu of
# y; returns {left y} of the cell.
proc slice_take_near {x y width step reach} {
  upvar row_free row_free
  set best ""
  set best_cost 1e30
  foreach row_y [dict keys $row_free] {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    foreach interval [dict get $row_free $row_y] {
      lassign $interval low high
      if {$high - $low < $width} {
        continue
      }
      set left [expr {$low + int(round(double($x - $width / 2 - $low) / $step)) * $step}]
      set left [expr {max($low, min($low + (($high - $low - $width) / $step) * $step, $left))}]
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best [list $row_y $left]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no free row within [microns $reach] um of ([microns $x], [microns $y])"
  }
  lassign $best row_y left
  slice_take $row_y [expr {$left + $width / 2}] $width $step
  return [list $left $row_y]
}

# ----------------------------------------------------------------------
# Input slice beside its pins
# ----------------------------------------------------------------------
# The registers that take the input stream's bits (the splitter's head and
# spare entries) stand fixed beside their own pins in the south band. Placed
# freely, the global placer drew 143 of the 292 head registers 60 to 290 um
# up the spine towards their nine loads each, and the port paths, with the
# hold buffers that the spare entries' branch needed, missed their 500 ps
# budget by 33.6 ps at SS (head[94] from s_axis_tdata[58], run S8). Their
# loads are reached within a cycle from the spine's foot instead.
#
# Each port named in input_slice_ports must reach exactly one register of
# each prefix in input_slice_registers; anything else stops the stage. The
# registers of the k-th port from the west stand in row input_slice_row +
# (k mod input_slice_stagger) for the first prefix, the next rows up for
# the next, centred on the pin where the row has room, else at the nearest
# free sites of that row.
if {[info exists input_slice_ports]} {
  set slice_ports {}
  set slice_names {}
  foreach pattern $input_slice_ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base high_bit low_bit]} {
      for {set bit $low_bit} {$bit <= $high_bit} {incr bit} {
        lappend slice_names "$base\[$bit\]"
      }
    } else {
      lappend slice_names $pattern
    }
  }
  foreach name $slice_names {
    set ports [get_ports $name]
    if {$ports eq {}} {
      error "input slice: no port $name"
    }
    foreach port $ports {
      set bterm [$block findBTerm [get_full_name $port]]
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      if {!$found} {
        error "input slice: port [get_full_name $port] has no pin"
      }
      lappend slice_ports [list $pin_x [get_full_name $port]]
    }
  }
  set slice_ports [lsort -integer -index 0 $slice_ports]

  set site_step  [dbu $site_width]
  set first_row  [lsearch -exact $row_ys [expr {[lindex $row_ys 0] + $input_slice_row * [dbu $row_height]}]]
  if {$first_row < 0} {
    error "input slice: no row $input_slice_row"
  }
  set fixed 0
  set worst_offset 0.0
  set k 0
  foreach entry $slice_ports {
    lassign $entry pin_x port
    set registers {}
    foreach cell [get_fanout -from [get_ports $port] -flat -endpoints_only -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $inst
      }
    }
    set prefix_index 0
    foreach prefix $input_slice_registers {
      set found {}
      foreach inst $registers {
        if {[string first "$prefix\[" [string map {\\ ""} [$inst getName]]] == 0} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "input slice: $port reaches [llength $found] registers named $prefix\[...\]"
      }
      set inst  [lindex $found 0]
      set row_index [expr {$first_row + $prefix_index * $input_slice_stagger + $k % $input_slice_stagger}]
      set y [lindex $row_ys $row_index]
      set width [[$inst getMaster] getWidth]
      set left [slice_take $y $pin_x $width $site_step]
      $inst setOrient [dict get $row_orients $y]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      set worst_offset [expr {max($worst_offset, abs([microns [expr {$left + $width / 2 - $pin_x}]]))}]
      incr fixed
      incr prefix_index
    }
    incr k
  }
  puts [format "Input slice: %d registers of %d ports fixed beside their pins, up to %.2f um off along the edge" \
    $fixed [llength $slice_ports] $worst_offset]
}

# ----------------------------------------------------------------------
# Block slices beside their tiles
# ----------------------------------------------------------------------
# Each tile's block link slice registers its blk_in_ready, which the tile
# drives late in the cycle, so that the slice's registers must stand beside
# the tile. With the input slice at the die's edge, the placer drew 59 of
# tile 3's 65 slice registers 300 to 400 um down the spine, and the path
# from tile 3's blk_in_ready to their clock gate copies' enables missed by
# 83.2 ps after the clock tree (run C23). The register that drives each
# tile input pin named in block_slice_pins stands fixed on the free sites
# nearest that pin, within block_slice_reach um of it up or down; a pin
# driven by other than one register stops the stage.
if {[info exists block_slice_pins]} {
  set site_step [dbu $site_width]
  set reach [dbu $block_slice_reach]
  set fixed 0
  set worst_offset 0.0
  foreach number [lsort -integer [dict keys $tiles]] {
    set tile [dict get $tiles $number]
    set pins {}
    foreach iterm [$tile getITerms] {
      set name [[$iterm getMTerm] getName]
      foreach pattern $block_slice_pins {
        if {$name eq $pattern || [string first "$pattern\[" $name] == 0} {
          lassign [$iterm getAvgXY] found pin_x pin_y
          if {!$found} {
            error "block slice: [$tile getName]/$name has no shape"
          }
          lappend pins [list $pin_y $pin_x $name]
        }
      }
    }
    if {[llength $pins] == 0} {
      error "block slice: [$tile getName] has none of the pins $block_slice_pins"
    }
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry pin_y pin_x name
      set pin [get_pins "[$tile getName]/$name"]
      if {[llength $pin] != 1} {
        error "block slice: no pin [$tile getName]/$name"
      }
      set registers {}
      foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          lappend registers $inst
        }
      }
      if {[llength $registers] != 1} {
        error "block slice: [$tile getName]/$name is driven by [llength $registers] registers"
      }
      set inst [lindex $registers 0]
      if {[$inst getPlacementStatus] eq "FIRM"} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      lassign [slice_take_near $pin_x $pin_y $width $site_step $reach] left row_y
      $inst setOrient [dict get $row_orients $row_y]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      set offset [microns [expr {abs($left + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]]
      set worst_offset [expr {max($worst_offset, $offset)}]
      incr fixed
    }
  }
  puts [format "Block slices: %d registers fixed beside their tiles' pins, up to %.2f um away" \
    $fixed $worst_offset]
}

save_stage
