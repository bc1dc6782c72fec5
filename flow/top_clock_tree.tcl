# ======================================================================
# top_clock_tree.tcl  The top's clock distribution, before the tree builder
# ======================================================================
# Sourced by the clock tree stage before the tree is built, where the
# top's settings name it (cts_before_tree). The stock tree builder
# balanced the tile clock gates' branches against the ungated registers
# only coarsely: 400 to 900 ps apart, with a chain of 34 delay buffers on
# the ungated registers (runs C7 and C10). This script draws the
# distribution itself and leaves only the local trees to the builder:
#
#   port -> port buffer -> trunk up the spine to the tiles' centre (split)
#     split -> register run -> one-dimensional H-tree over the bands of
#              the spine -> in each band a root for its ungated registers
#              and one for its clock gates' copies
#     split -> tile tree (built after the tree builder by
#              top_clock_balance.tcl) -> each tile's own gate -> tile pin
#
# Every clock gate is copied once for each band that holds its loads and
# each kind of load (registers or further gates), with the same clock
# source, enable and test enable, so each copy opens and closes on the
# same cycle as the gate it copies; only the tree is split. The tile
# gate itself keeps the tile's clock pin alone, so that the tile can be
# clocked ahead of the top's registers by its own insertion delay.
# top_clock_balance.tcl pads each root after the tree builder.
#
# Settings read: clock_bands (clock -> band count, a power of two),
# clock_trunk_cell, clock_trunk_step (um), spine_x (um, optional).

set db   [ord::get_db]
set core [$block getCoreArea]

proc ct_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "top_clock_tree: no cell $name"
  }
  return $master
}

# A buffer of the distribution at (x, y) um, driven by in_net; returns its
# output net.
proc ct_buffer {name master x y in_net} {
  global block core
  set inst [odb::dbInst_create $block $master $name]
  set out  [odb::dbNet_create $block ${name}_o]
  $out setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $in_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  set px [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [dbu $x]))}]
  set py [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [dbu $y]))}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  return $out
}

# Buffers every step um or less from (x, y_from) to (x, y_to), the last
# one at y_to; returns the last one's output net.
proc ct_run {prefix master x y_from y_to step in_net} {
  set segments [expr {max(1, int(ceil(abs($y_to - $y_from) / $step - 1e-6)))}]
  set net $in_net
  for {set i 1} {$i <= $segments} {incr i} {
    set y [expr {$y_from + ($y_to - $y_from) * $i / double($segments)}]
    set net [ct_buffer ${prefix}_$i $master $x $y $net]
  }
  return $net
}

# One-dimensional H-tree: from the node at the centre of [lo, hi] (whose
# output net is in_net) to n leaf nodes at the centres of n equal parts.
# Mirrored branches have equal lengths and equal buffers. Returns a list
# of {index net} for the leaves, bottom first.
proc ct_htree {prefix master x lo hi n step in_net {first 0}} {
  if {$n == 1} {
    return [list [list $first $in_net]]
  }
  set centre [expr {($lo + $hi) / 2.0}]
  set half   [expr {$n / 2}]
  set leaves {}
  foreach {part_lo part_hi side offset} [list $lo $centre s 0 $centre $hi n $half] {
    set part_centre [expr {($part_lo + $part_hi) / 2.0}]
    set net [ct_run ${prefix}$side $master $x $centre $part_centre $step $in_net]
    lappend leaves {*}[ct_htree ${prefix}$side $master $x $part_lo $part_hi $half $step $net [expr {$first + $offset}]]
  }
  return $leaves
}

proc ct_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
    && ![string match ICG* [$master getName]]}]
}

proc ct_is_gate_clock {iterm} {
  return [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

set trunk_master [ct_master $clock_trunk_cell]
set spine [expr {[info exists spine_x] ? $spine_x : [microns [expr {([$core xMin] + [$core xMax]) / 2}]]}]
set core_lo [microns [$core yMin]]
set core_hi [microns [$core yMax]]

# Names shared with top_clock_balance.tcl
set ct_split_nets    [dict create]   ;# clock -> net at the split
set ct_register_root [dict create]   ;# clock -> first buffer of the register run
set ct_tile_pins     [dict create]   ;# clock -> {iterm ...} of the hard blocks' clock pins
set ct_tile_gates    {}              ;# {gate iterm_of_tile_pin} of the tile gates
set ct_leaf_roots    {}              ;# inputs of roots that drive registers
set ct_node_roots    {}              ;# inputs of roots that drive gate copies
set ct_band_free     [dict create]   ;# clock,band -> root net of ungated registers
set ct_root_clock    [dict create]   ;# root input pin -> clock
set clk_nets         {}

# Band of a location, by y
proc ct_band {bands y} {
  global core_lo core_hi
  return [expr {max(0, min($bands - 1, int(floor(($y - $core_lo) / (($core_hi - $core_lo) / double($bands))))))}]
}

# ----------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------
# ct_copies: gate name,band,kind -> copy instance. Kind r drives
# registers and SRAMs, kind g further gates.
set ct_copies [dict create]
set ct_copy_loads [dict create]

proc ct_copy {gate band kind parent_net} {
  global block ct_copies clk_nets ct_leaf_roots ct_node_roots
  set key [$gate getName],$band,$kind
  if {[dict exists $ct_copies $key]} {
    return [dict get $ct_copies $key]
  }
  # Copies are named after the gate without the brackets of its path, so
  # that their nets can be handed to the tree builder by name.
  set stem [regsub -all {[\\\[\]]} [$gate getName] ""]
  set copy [odb::dbInst_create $block [$gate getMaster] "${stem}_b$band$kind"]
  foreach pin {ENA SE} {
    set source [[$gate findITerm $pin] getNet]
    if {$source eq "NULL"} {
      error "top_clock_tree: clock gate [$gate getName] has no net on $pin"
    }
    [$copy findITerm $pin] connect $source
  }
  [$copy findITerm CLK] connect $parent_net
  set out [odb::dbNet_create $block "[$copy getName]_gclk"]
  $out setSigType CLOCK
  [$copy findITerm GCLK] connect $out
  lassign [$gate getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  dict set ct_copies $key $copy
  # A copy that drives further gates drives them directly: the tree
  # builder put two levels of buffers on as few as three gates, 55 ps a
  # level (first trial of this script).
  if {$kind eq "r"} {
    lappend clk_nets [$out getName]
  }
  if {$kind eq "r"} {
    lappend ct_leaf_roots "[$copy getName]/CLK"
  } else {
    lappend ct_node_roots "[$copy getName]/CLK"
  }
  dict set ::ct_root_clock "[$copy getName]/CLK" $::ct_current_clock
  return $copy
}

# Root of the gate copies of one band: a buffer driven by the band's node
set ct_band_nodes [dict create]
set ct_band_gates [dict create]
proc ct_band_root {clock band kind} {
  global ct_band_nodes ct_band_gates ct_band_free trunk_master clk_nets ct_leaf_roots ct_node_roots spine
  set table [expr {$kind eq "r" ? "ct_band_free" : "ct_band_gates"}]
  upvar #0 $table roots
  if {[dict exists $roots $clock,$band]} {
    return [dict get $roots $clock,$band]
  }
  set node [dict get $ct_band_nodes $clock,$band]
  set name ctree_${clock}_band${band}_$kind
  set net [ct_buffer $name $trunk_master $spine 0 $node]
  dict set roots $clock,$band $net
  if {$kind eq "r"} {
    lappend clk_nets [$net getName]
  }
  if {$kind eq "r"} {
    lappend ct_leaf_roots $name/A
  } else {
    lappend ct_node_roots $name/A
  }
  dict set ::ct_root_clock $name/A $clock
  return $net
}

# Splits gate's loads by band and kind. parent(band) gives the net that a
# copy's clock pin joins: the band's gate root for a gate on the clock's
# own net, or the gate-kind copy of the parent gate in that band.
proc ct_split_gate {clock gate parent_gate} {
  global block ct_tile_gates ct_tile_pins sram_clocks ct_copy_loads clock_bands
  set bands [dict get $clock_bands $clock]
  set gclk [[$gate findITerm GCLK] getNet]
  set gclk_name [$gclk getName]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set keeps_tile 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set band [ct_band $bands [microns $y]]
    if {[[$inst getMaster] isBlock]} {
      # The tile's clock pin stays alone on the gate's own net
      lappend ct_tile_gates [list $gate $iterm]
      set keeps_tile 1
      continue
    }
    if {[ct_is_gate_clock $iterm]} {
      $iterm disconnect
      ct_split_gate $clock $inst [list $gate $band]
      continue
    }
    if {![ct_is_register $iterm]} {
      error "top_clock_tree: [$inst getName]/[[$iterm getMTerm] getName] on $gclk_name is neither register, gate nor block"
    }
    set copy [ct_copy_for $clock $gate $band r $parent_gate]
    $iterm disconnect
    $iterm connect [[$copy findITerm GCLK] getNet]
    dict lappend ct_copy_loads [$copy getName] $x $y
  }
  # SRAM clock pins held off the tree by the clock tree stage join the
  # register copy of their band
  set entries {}
  foreach entry $sram_clocks {
    lassign $entry iterm net_name
    if {$net_name eq $gclk_name} {
      lassign [$iterm getAvgXY] found x y
      set copy [ct_copy_for $clock $gate [ct_band $bands [microns $y]] r $parent_gate]
      set net_name [[[$copy findITerm GCLK] getNet] getName]
      dict lappend ct_copy_loads [$copy getName] $x $y
    }
    lappend entries [list $iterm $net_name]
  }
  set sram_clocks $entries
  [$gate findITerm CLK] disconnect
  if {!$keeps_tile} {
    # Nothing is left on the gate: its copies serve every load
    [$gate findITerm GCLK] disconnect
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gclk
  }
}

# The copy of gate for band and kind, its clock pin on the parent's copy
proc ct_copy_for {clock gate band kind parent_gate} {
  if {$parent_gate eq ""} {
    set parent_net [ct_band_root $clock $band g]
  } else {
    lassign $parent_gate parent parent_band
    set parent_net [[[ct_copy_for $clock $parent $band g [ct_parent_of $parent]] findITerm GCLK] getNet]
  }
  return [ct_copy $gate $band $kind $parent_net]
}

# Parents are recorded as gates are split, so a gate-kind copy of a parent
# in a new band can reach its own parent there too.
set ct_parents [dict create]
proc ct_parent_of {gate} {
  global ct_parents
  return [dict get $ct_parents [$gate getName]]
}

# ----------------------------------------------------------------------
# Clock gate drive
# ----------------------------------------------------------------------
# An ICGx1 drove its gated net's root buffer through 68 to 91 fF of wire
# with over 1 ns of slew (run C4). Where the settings name a size
# (clock_gate_size), every clock gate takes it in its own flavour before
# it is copied.
if {[info exists clock_gate_size]} {
  set gates_sized 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
      continue
    }
    $inst swapMaster [ct_master ICG${clock_gate_size}_ASAP7_75t_$flavour]
    incr gates_sized
  }
  puts "Clock gates sized to $clock_gate_size: $gates_sized"
}

# ----------------------------------------------------------------------
# Each clock
# ----------------------------------------------------------------------
foreach clock [dict keys $clock_bands] {
  set ct_current_clock $clock
  set bands [dict get $clock_bands $clock]
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "top_clock_tree: no port $clock"
  }
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # Port buffer next to the pin, then the trunk to the split at the
  # centre of the tiles' clock pins
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm $loads {
    $iterm disconnect
  }
  set net [ct_buffer ctree_${clock}_port $trunk_master $port_x $port_y $port_net]

  set tile_ys {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend tile_ys [microns $y]
    }
  }
  foreach iterm $loads {
    if {[ct_is_gate_clock $iterm]} {
      foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          lappend tile_ys [microns $y]
        }
      }
    }
  }
  if {[llength $tile_ys] == 0} {
    error "top_clock_tree: no hard block's clock pin on $clock"
  }
  set split_y [expr {([tcl::mathfunc::min {*}$tile_ys] + [tcl::mathfunc::max {*}$tile_ys]) / 2.0}]
  set split [ct_run ctree_${clock}_trunk $trunk_master $spine $port_y $split_y $clock_trunk_step $net]
  dict set ct_split_nets $clock [$split getName]

  # Register run from the split to the centre of the bands, and the
  # H-tree over the bands. With one band, its node stands at the centre
  # of the clock's registers.
  if {$bands == 1} {
    set sum 0.0
    set count 0
    foreach iterm $loads {
      if {[ct_is_register $iterm] || [ct_is_gate_clock $iterm]} {
        lassign [$iterm getAvgXY] found x y
        set sum [expr {$sum + [microns $y]}]
        incr count
      }
    }
    set centre [expr {$sum / max(1, $count)}]
  } else {
    set centre [expr {($core_lo + $core_hi) / 2.0}]
  }
  set root [ct_run ctree_${clock}_reg $trunk_master $spine $split_y $centre $clock_trunk_step $split]
  dict set ct_register_root $clock ctree_${clock}_reg_1/A
  foreach leaf [ct_htree ctree_${clock}_h $trunk_master $spine $core_lo $core_hi $bands $clock_trunk_step $root] {
    lassign $leaf index leaf_net
    dict set ct_band_nodes $clock,$index $leaf_net
  }

  # Loads on the port: registers to their band's root, gates split,
  # hard blocks' clock pins held for the tile tree
  dict set ct_tile_pins $clock {}
  set free_loads [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[[$inst getMaster] isBlock]} {
      dict lappend ct_tile_pins $clock $iterm
    } elseif {[ct_is_gate_clock $iterm]} {
      # Gates are split after every register of the port has its root
    } elseif {[ct_is_register $iterm]} {
      set band [ct_band $bands [microns $y]]
      set band_net [ct_band_root $clock $band r]
      $iterm connect $band_net
      dict lappend free_loads [[$band_net getFirstOutput] getInst] $x $y
    } else {
      error "top_clock_tree: [$inst getName]/[[$iterm getMTerm] getName] on $clock is neither register, gate nor block"
    }
  }
  # Gates on the port, and through them the gates behind them: parents
  # are recorded first, so that every copy can find its parent's copy.
  set gates {}
  foreach iterm $loads {
    if {[ct_is_gate_clock $iterm]} {
      lappend gates [$iterm getInst]
    }
  }
  set todo [lmap gate $gates {list $gate ""}]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] gate parent
    set todo [lrange $todo 1 end]
    dict set ct_parents [$gate getName] $parent
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [ct_is_gate_clock $load]} {
        lappend todo [list [$load getInst] $gate]
      }
    }
  }
  foreach gate $gates {
    ct_split_gate $clock $gate ""
  }

  # Band roots at the centre of their loads
  dict for {inst coords} $free_loads {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach {x y} $coords {
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
    $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
  }
  puts "Clock $clock: [llength $loads] loads on the port, split at y = [format %.1f $split_y] um, $bands bands"
}

# Copies at the centre of their loads; gate-kind copies and gate roots at
# the centre of the copies they drive
dict for {name coords} $ct_copy_loads {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach {x y} $coords {
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr n
  }
  [$block findInst $name] setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
}
foreach pass {1 2 3} {
  foreach pin $ct_node_roots {
    lassign [split $pin /] name
    set inst [$block findInst $name]
    set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set sx 0
    set sy 0
    set n 0
    foreach iterm [[[$inst findITerm $out] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
        incr n
      }
    }
    if {$n > 0} {
      $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    }
  }
}

# ----------------------------------------------------------------------
# Enable logic beside the copies
# ----------------------------------------------------------------------
# The placer put each gate and the logic of its enable between the gate's
# clock source and its loads: the gate of tile 7's last stream stage and
# the inverter that drives its enable stood at y = 161 um, beside the
# tile's gate, while its 121 registers stand at the north edge. With the
# copy beside its registers, the enable ran 500 um back from the inverter
# and m_axis_tready[7] missed the copy's setup by 765 ps (first trial of
# this script); moving the cells within four levels of the enables gave
# 670 ps. Global placement run again incrementally moved every cell and
# raised the registers' latency to 1.05 ns (fifth trial), so the
# combinational cells within ct_cone_depth of the copies' enables move, a
# few times over, to the centre of the cells and ports on their nets, and
# the detailed placer legalises them.
proc ct_net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip} {
      lassign [$inst getLocation] x y
      lappend points $x $y
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin ne ""} {
      set box [lindex [$pin getBoxes] 0]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return $points
}

set cone {}
set frontier {}
dict for {key copy} $ct_copies {
  lappend frontier [[$copy findITerm ENA] getNet]
}
for {set depth 0} {$depth < $ct_cone_depth} {incr depth} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isFixed] || $inst in $cone} {
      continue
    }
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $cone {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach {x y} [ct_net_points $net $inst] {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n > 0} {
      $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
    }
  }
}
puts "Enable cells moved beside the gate copies: [llength $cone]"

puts "Clock gate copies: [dict size $ct_copies], tile gates kept for their tiles: [llength $ct_tile_gates]"
puts "Roots for the tree builder: [llength $clk_nets]"

global_connect
detailed_placement

# The tree builder builds only the local trees below the roots
set cts_extra_options [list -clk_nets $clk_nets]
