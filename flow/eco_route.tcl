# ECO, second step: detailed routing after flow/eco.tcl's changes
#
# Run by 'make eco' after flow/eco.tcl, in a process of its own, so that the
# router does not share memory with the repair session's timing data. It
# reads 7_1_eco_repaired.odb, whose changed nets have no wires and new global
# routes, routes the design again in detail (see below), fills again, writes 6_1_fill.odb back (the
# database the ECO started from is kept as 6_1_fill_pre_eco.odb), then
# extracts the result with the kit's rules at both corners and reports it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_repaired.odb 7_1_eco_repaired.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "ECO route: 7_1_eco_repaired.odb holds no global routes"
}

# When the ECO changed any net, the whole design is routed again from its
# global routes. detailed_route has no option to route only some nets, and
# every pass goes over the whole die. Three attempts to route only the
# touched nets ran out of memory in the first pass:
# - r35's ECO database with every global route kept: 1,418,340 markers and
#   44 GB at 20% of the first pass (stopped).
# - trial r39 (r35's layout, 1,015 nets to route, the global routes of the
#   others cleared): 26.9 GB at 10% and 44.5 GB some minutes later, stopped by
#   the machine's memory guard; the same with jemalloc (42.1 GB six minutes
#   into the pass); with MALLOC_ARENA_MAX=2 the pin access alone ran at about
#   a quarter of the speed.
# From the global routes alone, the flow's own detailed routing of r35 peaked
# at 41.9 GB and took 3 h 38 min on 8 threads. On a 1,400-net block of the
# project's adder, routing again from the global routes gave the first
# routing's markers pass by pass (71, 5, 0) and the same wire length.
set block [ord::get_db_block]
set changed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
    incr changed
  }
}
set destroyed 0
if {$changed > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "ECO route: $changed nets changed by the ECO, $destroyed other nets routed again from their global routes"

set route_args [list -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
if {$changed > 0} {
  detailed_route {*}$route_args
} else {
  puts "ECO route: the ECO changed no net, so nothing is routed"
}

if {![design_is_routed]} {
  error "ECO route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written before the extraction below, which would store its parasitics in it
file copy -force [file join $::env(RESULTS_DIR) 6_1_fill.odb] [file join $::env(RESULTS_DIR) 6_1_fill_pre_eco.odb]
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# Extracted parasitics at each corner from the kit's rules, and the figures after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_after.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
foreach corner {slow fast} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
    puts [format "ECO after: %s %s slack %.1f ps at %s" $corner $side \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
set report [file join $::env(REPORTS_DIR) eco_after_electrical.rpt]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report
set stream [open $report]
set lines [llength [split [read $stream] "\n"]]
close $stream
puts "ECO after: electrical report of $lines lines in eco_after_electrical.rpt"

# Register clock pins against the split threshold, and the router's markers
set clock_worst 0
set clock_over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_worst} {
    set clock_worst $slew
  }
  if {$slew > $::env(ECO_CLOCK_SLEW)} {
    incr clock_over
  }
}
puts [format "ECO after: clock pins %.1f ps at worst, %d over %s ps at the slow corner" $clock_worst $clock_over $::env(ECO_CLOCK_SLEW)]
set markers 0
set drc_report [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
if {$changed > 0} {
  set stream [open $drc_report]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
}
puts "ECO after: $markers router markers in eco_route_drc.rpt"
