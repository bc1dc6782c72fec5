# ======================================================================
# eco_hold.tcl  Setup sizing and hold buffers on the routed database
# ======================================================================
# Where the level's ECO settings give a setup margin for sizing, the
# buffers and inverters of the paths under it first take a larger drive
# (eco_size.tcl); the resized cells are legalised with the new ones.
# Reads the database of the threshold-swap ECO (eco.tcl) and the
# parasitics that it extracted, and puts a buffer ahead of each endpoint
# whose hold slack, at SS or FF, is still under the margin of the
# settings (eco_buffer_hold_margin, ps). These are the misses that no
# swap can mend: a hardened tile's output pin wired straight to a
# register's D pin has no cell of the top's own in between.
#
# Each buffer stands beside its endpoint. Every other cell is locked
# while the new cells are legalised, so nothing else moves. The wires of
# each net whose pins changed are destroyed, the global router routes
# those nets again incrementally, and the detailed router routes them;
# in its first three iterations it leaves every net that still has its
# wires as it is. An endpoint is taken only where its setup slack at SS
# is at least eco_buffer_setup_reserve (40 ps unless set), which covers
# a buffer's delay there.
#
# A level whose settings give no margin, or with no endpoint under it,
# passes its database through unchanged. Each new cell stands on free
# sites of its own, apart from every other cell, and the level's
# settings choose whether the detailed router routes the changed nets
# alone or every net again (eco_buffer_reroute). On the top the
# incremental route stopped with DRT-1231 on a pin that the ECO had not
# touched, in its 2nd iteration, twice (runs H2 and H3).

source flow/common.tcl
# The ECO stages' own settings, where the level has them
if {[info exists ::env(RFE_ECO_SETTINGS)]} {
  source $::env(RFE_ECO_SETTINGS)
}

read_db $::env(RFE_IN)
set block [ord::get_db_block]
set db    [ord::get_db]
set stem  [file rootname $::env(RFE_OUT)]

set margin [expr {[info exists ::env(RFE_ECO_BUFFER_MARGIN)] ? $::env(RFE_ECO_BUFFER_MARGIN)
  : [info exists eco_buffer_hold_margin] ? $eco_buffer_hold_margin : ""}]
set buffer_cell    [expr {[info exists eco_buffer_cell] ? $eco_buffer_cell : "BUFx2_ASAP7_75t_R"}]
set setup_reserve  [expr {[info exists eco_buffer_setup_reserve] ? $eco_buffer_setup_reserve : 40}]

proc write_report {values} {
  global stem
  set channel [open $stem.rpt w]
  foreach {key value} $values {
    puts $channel [format "%-22s %s" $key $value]
  }
  close $channel
  puts [exec cat $stem.rpt]
}

if {$margin eq ""} {
  puts "No hold margin for buffers in this level's settings: the database passes through"
  write_report {eco_hold_buffers 0}
  save_stage
  exit 0
}

# ----------------------------------------------------------------------
# Both corners on the swap ECO's extracted parasitics
# ----------------------------------------------------------------------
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
  foreach block_view [hard_blocks] {
    read_liberty -corner $corner [dict get $block_view lib_$corner]
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints func
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_spef -corner SS $::env(RFE_SPEF)
read_spef -corner FF $::env(RFE_SPEF)

# Shift paths count, scan_en's own paths don't, as in eco.tcl
unset_case_analysis [get_ports scan_en]
set_false_path -hold  -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc slacks {} {
  return [list \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
}
lassign [slacks] setup hold_ss hold_ff
puts [format "Before: setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF)" $setup $hold_ss $hold_ff]

# ----------------------------------------------------------------------
# Setup sizing ahead of the hold buffers
# ----------------------------------------------------------------------
# Sets eco_size_resized, the cells that took a larger drive. The swap ECO
# left run E18's routed top at -22.4 ps, on a path of SLVT buffers that
# carries a tile's gate enable across the spine to the clock gate of
# another band, where no swap is left.
source flow/eco_size.tcl
lassign [slacks] setup hold_ss hold_ff
puts [format "After sizing: setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF)" $setup $hold_ss $hold_ff]

# ----------------------------------------------------------------------
# Endpoints under the margin, and their buffers
# ----------------------------------------------------------------------
# Times are in ps, the Liberty unit. A buffer's delay is judged on the
# timing that follows it. Its new net has no parasitics yet, so the
# judgement is short of the routed result by that wire only. An endpoint
# still under the margin takes another buffer, up to max_per_endpoint.
set max_per_endpoint [expr {[info exists eco_buffer_max_per_endpoint] ? $eco_buffer_max_per_endpoint : 3}]

# A path launched by a hardened block's output pin is held to the block
# margin (eco_buffer_block_hold_margin), any other to the general one:
# flat timing of both netlists read hold at such paths up to 7.5 ps
# worse than the top's timing on the tile's view did (runs B13 and E9).
set block_margin [expr {[info exists eco_buffer_block_hold_margin] ? $eco_buffer_block_hold_margin : $margin}]
set block_names {}
foreach block_view [hard_blocks] {
  lappend block_names [dict get $block_view name]
}

# The output pins of the hardened blocks, where block-launched paths
# start on the block's timing view
set block_outputs {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] in $block_names} {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      lappend block_outputs $pin
    }
  }
}
puts "Hardened block output pins: [llength $block_outputs], hold margin $block_margin ps after them"

# Endpoints under the general margin, and those of paths through a
# block's output pin under the block margin. The two are asked for
# apart: at a block margin of 16 ps, asking once for every path under it
# would let the endpoints inside the top fill the count of paths, so that
# block-launched ones beyond it went unseen.
proc endpoints_under {} {
  global margin block_margin block_outputs
  set names [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin] {
    dict set names [get_full_name [get_property $end endpoint]] 1
  }
  if {[llength $block_outputs] > 0 && $block_margin > $margin} {
    foreach end [find_timing_paths -through $block_outputs -path_delay min -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $block_margin] {
      dict set names [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict keys $names]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}

global_route -start_incremental

set touched  [dict create]
set buffered [dict create]
set left     [dict create]
set index 0
for {set round 1} {$round <= $max_per_endpoint} {incr round} {
  set names [endpoints_under]
  set count 0
  foreach name $names {
    if {[dict exists $left $name]} {
      continue
    }
    set pin   [get_pins $name]
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[get_property $pin is_port]} {
      puts "  $name: an output port, left to the port's own budget"
      dict set left $name port
      continue
    }
    if {$setup ne "INF" && $setup ne "" && $setup < $setup_reserve} {
      puts [format "  %s: hold %.1f ps, setup %.1f ps leaves no room for a buffer" $name $hold $setup]
      dict set left $name setup
      continue
    }
    set net   [get_nets -of_objects $pin]
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box   [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set touched [[$iterm getNet] getName] 1
    insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    dict set touched [[$iterm getNet] getName] 1
    dict incr buffered $name
    puts [format "  %s: hold %.1f ps, setup %.1f ps, buffer eco_hold_%d" $name $hold $setup $index]
    incr index
    incr count
  }
  lassign [slacks] setup hold_ss hold_ff
  puts [format "Round %d: %d buffers, setup %.1f ps (SS), hold %.1f ps (SS), %.1f ps (FF) without the new wires" \
    $round $count $setup $hold_ss $hold_ff]
  if {$count == 0} {
    break
  }
}
set still [llength [endpoints_under]]
puts "Endpoints buffered: [dict size $buffered], buffers: $index, left: [dict size $left], still under the margins ($margin ps, $block_margin ps after a block): $still"

if {$index == 0 && [dict size $eco_size_resized] == 0} {
  global_route -end_incremental
  write_report [list eco_hold_buffers 0 eco_hold_left [dict size $left]]
  save_stage
  exit 0
}

# ----------------------------------------------------------------------
# Each new cell on free sites of its own, apart from every other cell
# ----------------------------------------------------------------------
# A buffer that abuts a cell changes that cell's pin access, and one
# under other nets' M2 wires meets them in spacing faults that the
# detailed router leaves alone while those nets keep their wires: in
# run H2, legalised next to its endpoint, 261 buffers left 966
# violations after two iterations, most of them M1 and M2 spacing, and
# a pin the ECO had not touched lost its access point (DRT-1231).
# Here each new cell takes the nearest free stretch of a row that leaves
# eco_buffer_gap_sites empty sites on either side, within
# eco_buffer_search_rows rows and eco_buffer_search_um of its endpoint.
# A place under a clock net's wires, a net of more than
# eco_buffer_fanout_limit pins or a net whose setup slack at SS is under
# eco_buffer_setup_keep is not taken; any other net with M2 wires or M1
# and M2 vias there counts against the place, and the chosen place's
# nets have their wires destroyed, so that the router takes them in its
# first iteration.
set gap_sites     [expr {[info exists eco_buffer_gap_sites] ? $eco_buffer_gap_sites : 2}]
set search_rows   [expr {[info exists eco_buffer_search_rows] ? $eco_buffer_search_rows : 12}]
set search_x      [dbu [expr {[info exists eco_buffer_search_um] ? $eco_buffer_search_um : 8.0}]]
set fanout_limit  [expr {[info exists eco_buffer_fanout_limit] ? $eco_buffer_fanout_limit : 16}]
set setup_keep    [expr {[info exists eco_buffer_setup_keep] ? $eco_buffer_setup_keep : 40}]
set bloat         [dbu 0.04]
set bucket        [dbu 2.0]

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}

# A new cell joins the group of the register that it feeds, so that it
# may stand in that group's fenced region; a cell of no group keeps out
# of every exclusive region. Legalisation moved four of 204 buffers out
# of the output streams' region in a trial of this stage before this.
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_insts {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      set group [[$load getInst] getGroup]
      if {[$load isInputSignal] && $group ne "NULL"} {
        $group addInst $inst
        set changed 1
        break
      }
    }
  }
}
set fences {}
set exclusive {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend fences [$region getName] $item
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend exclusive $item
    }
  }
}
proc place_allowed {inst xlo ylo xhi yhi} {
  global fences exclusive
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    foreach box [dict get $fences [[$group getRegion] getName]] {
      lassign $box bxlo bylo bxhi byhi
      if {$xlo >= $bxlo && $ylo >= $bylo && $xhi <= $bxhi && $yhi <= $byhi} {
        return 1
      }
    }
    return 0
  }
  foreach box $exclusive {
    lassign $box bxlo bylo bxhi byhi
    if {$xlo < $bxhi && $xhi > $bxlo && $ylo < $byhi && $yhi > $bylo} {
      return 0
    }
  }
  return 1
}

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Blocked stretches of each row: every placed cell but the new ones,
# with its halo, and every placement blockage
set taken [dict create]
# Row edges sit on a multiple of the row height from the first row
set row_base [expr {[lindex [lsort -integer [dict keys $rows]] 0] % $row_height}]
proc take_inst {inst} {
  global row_base row_height
  set box [$inst getBBox]
  set xlo [$box xMin]; set ylo [$box yMin]; set xhi [$box xMax]; set yhi [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set xlo [expr {$xlo - [$halo xMin]}]
    set ylo [expr {$ylo - [$halo yMin]}]
    set xhi [expr {$xhi + [$halo xMax]}]
    set yhi [expr {$yhi + [$halo yMax]}]
  }
  take_span $xlo $ylo $xhi $yhi
}
proc take_span {xlo ylo xhi yhi} {
  global rows taken row_base row_height
  set y [expr {$row_base + (($ylo - $row_base) / $row_height) * $row_height}]
  for {} {$y < $yhi} {incr y $row_height} {
    if {$y + $row_height <= $ylo} {
      continue
    }
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list $xlo $xhi]
    }
  }
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  take_inst $inst
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Wires in reach of the new cells: M2 segments and the vias between M1,
# M2 and M3, in buckets
set wanted [dict create]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  for {set bx [expr {($x - $search_x) / $bucket - 1}]} {$bx <= ($x + $search_x) / $bucket + 1} {incr bx} {
    for {set by [expr {($y - $search_rows * $row_height) / $bucket - 1}]} \
        {$by <= ($y + $search_rows * $row_height) / $bucket + 1} {incr by} {
      dict set wanted "$bx,$by" 1
    }
  }
}
set shapes [dict create]
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set m2 [tech_layer M2]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set id [$net getId]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $m2} {
        continue
      }
      set xlo [$shape xMin]; set ylo [$shape yMin]; set xhi [$shape xMax]; set yhi [$shape yMax]
      for {set bx [expr {$xlo / $bucket}]} {$bx <= $xhi / $bucket} {incr bx} {
        for {set by [expr {$ylo / $bucket}]} {$by <= $yhi / $bucket} {incr by} {
          if {[dict exists $wanted "$bx,$by"]} {
            dict lappend shapes "$bx,$by" [list $id $xlo $ylo $xhi $yhi]
          }
        }
      }
    }
  }
}

# Whether a net may be disturbed, and what its wires cost there
set net_verdict [dict create]
proc net_cost {id} {
  global block net_verdict fanout_limit setup_keep
  if {[dict exists $net_verdict $id]} {
    return [dict get $net_verdict $id]
  }
  set net [odb::dbNet_getNet $block $id]
  set cost [dbu 1.0]
  if {[$net getSigType] in {CLOCK POWER GROUND RESET} || [llength [$net getITerms]] + [llength [$net getBTerms]] > $fanout_limit} {
    set cost -1
  } else {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack ne "" && $slack < $setup_keep} {
        set cost -1
      }
    }
  }
  dict set net_verdict $id $cost
  return $cost
}

proc nets_under {xlo ylo xhi yhi} {
  global shapes bucket bloat
  set xlo [expr {$xlo - $bloat}]; set ylo [expr {$ylo - $bloat}]
  set xhi [expr {$xhi + $bloat}]; set yhi [expr {$yhi + $bloat}]
  set ids [dict create]
  for {set bx [expr {$xlo / $bucket}]} {$bx <= $xhi / $bucket} {incr bx} {
    for {set by [expr {$ylo / $bucket}]} {$by <= $yhi / $bucket} {incr by} {
      if {![dict exists $shapes "$bx,$by"]} {
        continue
      }
      foreach item [dict get $shapes "$bx,$by"] {
        lassign $item id sxlo sylo sxhi syhi
        if {$sxlo < $xhi && $sxhi > $xlo && $sylo < $yhi && $syhi > $ylo} {
          dict set ids $id 1
        }
      }
    }
  }
  return [dict keys $ids]
}

# The free stretches of a row
proc free_spans {key} {
  global rows taken
  set spans {}
  set busy [expr {[dict exists $taken $key] ? [lsort -integer -index 0 [dict get $taken $key]] : {}}]
  foreach segment [dict get $rows $key] {
    lassign $segment rxlo rxhi orient site_width
    set x $rxlo
    foreach item $busy {
      lassign $item bxlo bxhi
      if {$bxhi <= $x} {
        continue
      }
      if {$bxlo >= $rxhi} {
        break
      }
      if {$bxlo > $x} {
        lappend spans [list $x $bxlo $rxlo $orient $site_width]
      }
      set x [expr {max($x, $bxhi)}]
    }
    if {$x < $rxhi} {
      lappend spans [list $x $rxhi $rxlo $orient $site_width]
    }
  }
  return $spans
}

set destroyed [dict create]
set moved_total 0
foreach inst $new_insts {
  lassign [$inst getLocation] tx ty
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost ""
  set target_row [expr {$row_base + (($ty - $row_base) / $row_height) * $row_height}]
  for {set r [expr {-$search_rows}]} {$r <= $search_rows} {incr r} {
    set key [expr {$target_row + $r * $row_height}]
    if {![dict exists $rows $key]} {
      continue
    }
    foreach span [free_spans $key] {
      lassign $span sxlo sxhi rxlo orient site_width
      set lo [expr {$sxlo + $gap_sites * $site_width}]
      set hi [expr {$sxhi - $gap_sites * $site_width - $width}]
      # On the site grid
      set lo [expr {$rxlo + (($lo - $rxlo + $site_width - 1) / $site_width) * $site_width}]
      set hi [expr {$rxlo + (($hi - $rxlo) / $site_width) * $site_width}]
      if {$hi < $lo || $lo > $tx + $search_x || $hi < $tx - $search_x} {
        continue
      }
      set want [expr {min(max($tx, $lo), $hi)}]
      set want [expr {$rxlo + (($want - $rxlo) / $site_width) * $site_width}]
      foreach x [list $want [expr {$want + $site_width}]] {
        if {$x < $lo || $x > $hi} {
          continue
        }
        set cost [expr {abs($x - $tx) + abs($key - $ty)}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        if {![place_allowed $inst $x $key [expr {$x + $width}] [expr {$key + $height}]]} {
          continue
        }
        set ids [nets_under $x $key [expr {$x + $width}] [expr {$key + $height}]]
        set blocked 0
        foreach id $ids {
          set c [net_cost $id]
          if {$c < 0} {
            set blocked 1
            break
          }
          set cost [expr {$cost + $c}]
        }
        if {!$blocked && ($best_cost eq "" || $cost < $best_cost)} {
          set best_cost $cost
          set best [list $x $key $orient $ids]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place for [$inst getName] within $search_rows rows and [microns $search_x] um of its endpoint"
  }
  lassign $best x y orient ids
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  take_inst $inst
  foreach id $ids {
    dict set destroyed $id 1
  }
  set moved_total [expr {$moved_total + abs($x - $tx) + abs($y - $ty)}]
  puts [format "  %s at (%.3f, %.3f), %.2f um from its endpoint, %d nets to route again there" \
    [$inst getName] [microns $x] [microns $y] [microns [expr {abs($x - $tx) + abs($y - $ty)}]] [llength $ids]]
}
puts [format "New cells placed apart: %d, %.2f um from their endpoints on average" \
  [llength $new_insts] [microns [expr {$moved_total / max(1, [llength $new_insts])}]]]

# Every other cell locked; legalisation is to leave the new ones where
# they stand, and the check says so
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && ![dict exists $eco_size_resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places [dict create]
foreach inst $new_insts {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set shifted 0
foreach inst $new_insts {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    incr shifted
    puts "  [$inst getName] moved by legalisation to [$inst getLocation]"
  }
}
puts "New cells moved by legalisation: $shifted"

foreach id [dict keys $destroyed] {
  dict set touched [[odb::dbNet_getNet $block $id] getName] 1
}
# A resized cell may have moved in legalisation: its nets are routed again.
foreach name [dict keys $eco_size_resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {net_name unused} $touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "net $net_name vanished in the ECO"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched], of them [dict size $destroyed] for their wires at the new cells' places"

# With eco_buffer_reroute set to all, the detailed router routes every
# net again from the stored guides, as the routing stage did, rather
# than the changed nets alone. On the routed top the incremental route
# stopped twice with DRT-1231 on the same pin, one that neither ECO had
# touched (scan enable of a halo controller register), in its 2nd
# iteration (runs H2 and H3), and the 914 M1 and M2 spacing faults that
# it found on reading the routed database back stayed through three
# iterations with 204 buffers as with 261, so they were not the
# buffers'. A full route reads no wires back.
set reroute [expr {[info exists eco_buffer_reroute] ? $eco_buffer_reroute : "nets"}]
if {$reroute eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Every net routed again: wires of $cleared nets destroyed"
} elseif {$reroute ne "nets"} {
  error "eco_buffer_reroute is $reroute; all or nets expected"
}

global_route -end_incremental -congestion_report_file $stem.congestion.rpt

# The routing stage's script ahead of detailed routing runs here too, as
# this stage routes again from the global router's guides.
if {[info exists route_before_detailed]} {
  source $route_before_detailed
}
detailed_route -output_drc $stem.drc.rpt -verbose 1

set violations 0
if {[file exists $stem.drc.rpt]} {
  set report [open $stem.drc.rpt r]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}

write_report [list eco_size_cells [dict size $eco_size_resized] \
  eco_hold_buffers $index eco_hold_endpoints [dict size $buffered] \
  eco_hold_left [dict size $left] eco_hold_still_under $still \
  eco_hold_nets [dict size $touched] drc_violations $violations]
save_stage
