# Power-grid trial on a placed database

# Run through the flow's run target, for example:
#   make orfs-run FLOW_VARIANT=irgrid RUN_SCRIPT=$PWD/scripts/grid_trial.tcl \
#     GRID_NAME=wide GRID_PAIRS=3 GRID_M5=0.216 GRID_M5_PITCH=2.7 GRID_M6=0.576 GRID_M7=1.088 [GRID_M89=2.0] [GRID_MACRO_M5=0.5]
# with 3_place.odb and 3_place.sdc copied into that variant's results folder.
# Activity is uniform, so only the ratio between trials means anything.
# GRID_M89 defaults to 1.6 um and GRID_MACRO_M5 to 0.12 um, the first grid's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/final_layer_rc.tcl
# The solver reads each layer's sheet resistance from the technology; the kit
# gives M8 and M9 none, so give them M7's, as the kit's extraction rules
# make them no better than M7 per square.
set tech_layers [ord::get_db_tech]
foreach layer_name {M8 M9} {
  set layer [$tech_layers findLayer $layer_name]
  if {[$layer getResistance] == 0} {
    $layer setResistance [[$tech_layers findLayer M7] getResistance]
  }
  puts "grid_trial: $layer_name [$layer getResistance] ohm per square"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set name $::env(GRID_NAME)
set out_dir [file join $::env(WORK_HOME) grid_trial]
file mkdir $out_dir

# Write the flow's grid script with the trial's straps
set stream [open [file join $::env(FLOW_DIR) pdn.tcl]]
set grid [read $stream]
close $stream
set edits [list \
  {set strap_pitch \[expr \{\$bump_pitch / [0-9.]+\}\]} "set strap_pitch \[expr \{\$bump_pitch / $::env(GRID_PAIRS)\}\]" \
  {-grid core_grid -layer M5 -width [0-9.]+ -spacing 0.072 -pitch [0-9.]+} "-grid core_grid -layer M5 -width $::env(GRID_M5) -spacing 0.072 -pitch $::env(GRID_M5_PITCH)" \
  {-grid core_grid -layer M6 -width [0-9.]+} "-grid core_grid -layer M6 -width $::env(GRID_M6)" \
  {-grid core_grid -layer M7 -width [0-9.]+} "-grid core_grid -layer M7 -width $::env(GRID_M7)" \
  {set strap_width [0-9.]+} "set strap_width [expr {[info exists ::env(GRID_M89)] ? $::env(GRID_M89) : 1.6}]" \
  {-grid macro_grid -layer M5 -width [0-9.]+} "-grid macro_grid -layer M5 -width [expr {[info exists ::env(GRID_MACRO_M5)] ? $::env(GRID_MACRO_M5) : 0.12}]"]
foreach {pattern replacement} $edits {
  if {[regsub -- $pattern $grid $replacement grid] != 1} {
    puts "grid_trial: flow/pdn.tcl has no line matching '$pattern'"
    exit 1
  }
}
set trial_grid [file join $out_dir pdn_$name.tcl]
set stream [open $trial_grid w]
puts -nonewline $stream $grid
close $stream

# Replace the placed grid with the trial's
source [file join $::env(FLOW_DIR) replace_grid.tcl]
replace_grid $trial_grid

# Feed each net at its bump points only
set points {VDD {} VSS {}}
set stream [open [file join $::env(FLOW_DIR) .. signoff bumps.toml]]
set current ""
foreach line [split [read $stream] "\n"] {
  regexp {sources\.(\w+)} $line -> current
  if {[regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> x y]} {
    dict lappend points $current [list $x $y]
  }
}
close $stream
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach point [dict get $points $net_name] {
    lassign $point x y
    odb::dbBox_create $bpin [$tech findLayer M9] [expr {int(($x - 0.8) * $dbu)}] [expr {int(($y - 0.8) * $dbu)}] \
      [expr {int(($x + 0.8) * $dbu)}] [expr {int(($y + 0.8) * $dbu)}]
  }
  $bpin setPlacementStatus FIRM
  puts "grid_trial: $net_name fed at [llength [dict get $points $net_name]] bump points"
}

# Solve with uniform activity at the slow corner
set_power_activity -global -activity 0.3
report_power -corner slow
analyze_power_grid -net VDD -corner slow -voltage_file [file join $out_dir ${name}_VDD.csv]
