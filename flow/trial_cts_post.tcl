# After the clock tree

# Hang each SRAM clock pin on the nearest leaf buffer of its own register tree,
# which the tree builder names after the root net with _regs
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf_leaf_*_${root}_regs" $name] && ![string match "clkbuf_leaf_*_$root" $name]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest == ""} {
    error "No leaf buffer of $root for [[$iterm getInst] getName]"
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf_net getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1

# Keep the tree before repair for repair trials of its own
write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Repair the worst setup path only, then hold with its margin. A repair of
# every failing endpoint at both corners moved the worst slack from -295 to
# -266 ps in 700 iterations and twelve minutes, and the rest is in the RTL.
repair_timing_helper -setup -skip_last_gasp -repair_tns 0 -max_iterations 100
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack at each corner
report_clock_skew -digits 1
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    puts [format "Corner %s %s slack %.1f at %s" $corner $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns -digits 1
