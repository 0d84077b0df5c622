# Replace the power grid of a stage's database with the one flow/pdn.tcl builds
#
# make regrid REGRID_STAGE=4_cts rebuilds the supply straps, vias and pins of a
# placed or clock-tree database in place, so that a change of the grid above
# the rows does not need a new placement. Cells, rows and signal wiring are
# untouched; only the special wiring of VDD and VSS and their pins are replaced.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REGRID_STAGE)
load_design $stage.odb $stage.sdc
source [file join $::env(FLOW_DIR) replace_grid.tcl]
replace_grid $::env(PDN_TCL)
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
file copy -force [file join $::env(RESULTS_DIR) $stage.odb] [file join $::env(RESULTS_DIR) ${stage}_old_grid.odb]
orfs_write_db [file join $::env(RESULTS_DIR) $stage.odb]
