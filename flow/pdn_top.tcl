# ======================================================================
# pdn_top.tcl  Top grid, macro grids and M8/M9 bump grid
# ======================================================================

source flow/common.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid and bump grid
# ----------------------------------------------------------------------
# Each rail's bump straps are 50 um apart, and the VSS straps lie 25 um
# from the VDD straps, so the bumps of the two rails interleave.
set bump_width   1.6
set bump_spacing [expr {$bump_pitch / 2 - $bump_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $bump_width -spacing $bump_spacing -pitch $bump_pitch -offset 12.0
add_pdn_stripe -grid top -layer M9 -width $bump_width -spacing $bump_spacing -pitch $bump_pitch -offset 12.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules of the deck,
# so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------
# The tile's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rfe_tile \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------
# Halo macros
# ----------------------------------------------------------------------
# The macros' supply pins are M4 bars across their whole width, reached
# by M5 and M6 straps over the macro. The macros' own drop stood over the
# cells' beside them (14.4 mV at tile 3's high macro against 3.5 mV at
# its neighbours, run S7), so their M6 straps are twice as dense as the
# core's.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $macros \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_stripe -grid rams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# An instance supply pin off the grid stops the flow here.
check_supply_pins

save_stage
