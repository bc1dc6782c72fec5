# ======================================================================
# handoff_abstract.tcl  Top LEF abstract and Liberty view of one corner
# ======================================================================

source flow/common.tcl
# Sign-off reads the SDC without the flow's own margins
unset -nocomplain ::flow_max_transition_ps ::flow_ready_margin_ps

read_db $::env(RFE_IN)
read_timing_views $::env(RFE_CORNER)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------
# The model would carry the clock port's driving cell in every arc, and
# rfe_top.sdc sets its drivers whatever ::rfe_ideal_drivers says, so
# set_driving_cell is set aside while the constraints are read.
set ::rfe_ideal_drivers 1
set ::clock_tree_built [info exists ::env(RFE_SPEF)]
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell

if {[info exists ::env(RFE_SPEF)]} {
  read_spef $::env(RFE_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
write_timing_model -library_name ${design}_$::env(RFE_CORNER) -cell_name $design $::env(RFE_OUT)

if {[info exists ::env(RFE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RFE_LEF)
}
