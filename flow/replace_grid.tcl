# Replace the supply wiring of the loaded database with that of a grid script
#
# Removes every special wire and pin of VDD and VSS, sources the grid script
# and runs pdngen. Used by flow/regrid.tcl and scripts/grid_trial.tcl.
proc replace_grid {grid_script} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "replace_grid: no net $net_name"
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
    puts "replace_grid: removed $removed special wires of $net_name"
  }
  uplevel #0 [list source $grid_script]
  pdngen
}
