# ======================================================================
# scan.tcl  Netlist import, scan flop swap and cell counts
# ======================================================================

source flow/common.tcl

read_physical_views
read_timing_views SS
read_verilog $::env(RFE_NETLIST)
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------
proc count_cells {block} {
  set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 inverters 0 \
    clock_gates 0 slvt 0 blocks 0 area_um2 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict incr counts blocks
      continue
    }
    dict incr counts cells
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set counts area_um2 [expr {[dict get $counts area_um2] + $area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
      dict incr counts buffers
    }
    if {[string match INV* $name]} {
      dict incr counts inverters
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
  }
  dict set counts slvt_share [expr {double([dict get $counts slvt]) / max(1, [dict get $counts cells])}]
  return $counts
}

set synth_counts [count_cells $block]
puts "Synthesized cells: $synth_counts"

# ----------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------
# scan_replace fails on ASAP7, so each DFFHQN (DFFLQN) becomes the SDFH
# (SDFL) of the same drive and Vt by hand. SE goes to scan_en. SI takes the D net until the
# chains are stitched, which keeps the placement free of dummy wiring.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------
read_constraints func
set domains [dict create]
foreach clock {core_clk ring_clk} {
  set registers [all_registers -clock [get_clocks $clock] -cells -edge_triggered]
  set scan 0
  foreach register $registers {
    if {[string match SDF* [get_property $register ref_name]]} {
      incr scan
    }
  }
  dict set domains $clock [dict create flops [llength $registers] scan_flops $scan]
}

set scan_counts [count_cells $block]
set report [open [file rootname $::env(RFE_OUT)].json w]
puts $report "\{"
puts $report "  \"synthesized\": \{[join [lmap {key value} $synth_counts {format {"%s": %s} $key $value}] {, }]\},"
puts $report "  \"scan\": \{[join [lmap {key value} $scan_counts {format {"%s": %s} $key $value}] {, }]\},"
set domain_items {}
dict for {clock counts} $domains {
  lappend domain_items [format {"%s": {"flops": %d, "scan_flops": %d}} $clock \
    [dict get $counts flops] [dict get $counts scan_flops]]
}
puts $report "  \"domains\": \{[join $domain_items {, }]\}"
puts $report "\}"
close $report
puts "Scan cells: $scan_counts"
puts "Domains: $domains"

save_stage
