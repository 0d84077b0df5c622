# After the clock tree

# Give each SRAM clock pin a leaf of its own: a copy of the nearest leaf buffer of
# the register tree, driven by that buffer's own input net and placed at the pin.
# The pin then sees a leaf's arrival wherever the nearest leaf stands. Joined
# straight to the nearest leaf net, four key-store pins hung 52 to 78 um away
# from their buffer and their read paths lost 100 ps against placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*" [$inst getName]]} {
    lappend leaves $inst
  }
}
set sram_leaf 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach inst $leaves {
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net == "NULL" || [string first "_$root" [$output_net getName]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest == ""} {
    error "No leaf buffer of $root for [[$iterm getInst] getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  set name "clkbuf_sram_[incr sram_leaf]_$root"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  # Start at the pin, and let detailed placement move it to the nearest free site
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_${sram_leaf}_$root"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/%s on %s (%s, a copy of %s, %.1f um from the pin)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [[$nearest getMaster] getName] [$nearest getName] [expr {$best / double($units)}]]
}
global_connect
detailed_placement
puts "Gave [llength $::sram_clock_pins] SRAM clock pins leaves of their own"

# Bring the AXI tree to the core tree's mean arrival, since the two clocks are
# one synchronous pair. Built alone, the AXI tree of about 150 sinks came out
# 340 ps shorter than the core tree, and every AXI-to-core path needed hold
# buffers for the gap. A chain of buffers at the AXI root closes it. The first
# buffer drives the old root and the rest drive one buffer each, so the step is
# taken from the second; the chain then grows to nine tenths of the gap and is
# finished from a fresh measurement, so that it never passes the core mean.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_port [$block findBTerm axi_aclk]
set axi_box [$axi_port getBBox]
set core_box [$block getCoreArea]
set axi_x [expr {([$axi_box xMin] + [$axi_box xMax]) / 2 / double($units)}]
set axi_y [expr {([$axi_box yMin] + [$axi_box yMax]) / 2 / double($units)}]
set axi_x [expr {min(max($axi_x, [$core_box xMin] / double($units) + 2), [$core_box xMax] / double($units) - 2)}]
set axi_y [expr {min(max($axi_y, [$core_box yMin] / double($units) + 2), [$core_box yMax] / double($units) - 2)}]
set ::balance_cell BUFx4_ASAP7_75t_L
set ::axi_buffers 0

proc axi_gap {} {
  set core_mean [mean_clock_arrival core_clk slow]
  set axi_mean [mean_clock_arrival axi_clk slow]
  set gap [expr {$core_mean - $axi_mean}]
  puts [format "AXI balance: core mean %.1f ps, AXI mean %.1f ps, gap %.1f ps, %d buffers" \
    $core_mean $axi_mean $gap $::axi_buffers]
  return $gap
}

proc add_axi_buffers {count x y} {
  set port_net [[[ord::get_db_block] findBTerm axi_aclk] getNet]
  for {set n 0} {$n < $count} {incr n} {
    incr ::axi_buffers
    insert_buffer -net [$port_net getName] -buffer_cell $::balance_cell \
      -location [list $x $y] -buffer_name clkbuf_axi_balance_$::axi_buffers
  }
  detailed_placement
  estimate_parasitics -placement
}

set gap [axi_gap]
if {$gap > 20.0} {
  add_axi_buffers 1 $axi_x $axi_y
  set first_gap [axi_gap]
  add_axi_buffers 1 $axi_x $axi_y
  set gap [axi_gap]
  set step [expr {$first_gap - $gap}]
  puts [format "AXI balance: a chained %s adds %.1f ps" $::balance_cell $step]
  if {$step < 5.0} {
    error "AXI balance: a chained root buffer moved the AXI mean by only $step ps"
  }
  set count [expr {int(0.9 * $gap / $step)}]
  if {$count > 0} {
    add_axi_buffers $count $axi_x $axi_y
    set gap [axi_gap]
  }
  set count [expr {int(floor($gap / $step + 0.5))}]
  if {$count > 0} {
    add_axi_buffers $count $axi_x $axi_y
    set gap [axi_gap]
  }
}
puts [format "AXI balance: %d buffers at the AXI clock root, %.1f ps left" $::axi_buffers $gap]

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1

# Keep the tree before repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# Setup repair, bounded, then hold with its margin. On the first tree an
# unbounded repair at both corners moved the worst slack from -295 to -266 ps
# in 700 iterations and twelve minutes; what is left is in the RTL.
repair_timing_helper -setup -skip_last_gasp -repair_tns 20 -max_iterations $::env(CTS_REPAIR_ITERATIONS)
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
