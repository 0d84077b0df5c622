# Replace the power grid of a stage's database with the one flow/pdn.tcl builds
#
# make regrid REGRID_STAGE=4_cts rebuilds the supply straps, vias and pins of a
# placed or clock-tree database in place, so that a change of the grid above
# the rows does not need a new placement. Cells, rows and signal wiring are
# untouched; only the special wiring of VDD and VSS and their pins are replaced.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REGRID_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "regrid: no net $net_name"
  }
  set removed 0
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  puts "regrid: removed $removed special wires of $net_name"
}
source $::env(PDN_TCL)
pdngen
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
file copy -force [file join $::env(RESULTS_DIR) $stage.odb] [file join $::env(RESULTS_DIR) ${stage}_old_grid.odb]
orfs_write_db [file join $::env(RESULTS_DIR) $stage.odb]
