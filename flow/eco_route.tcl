# ECO, second step: detailed routing of the nets that flow/eco.tcl changed
#
# Run by 'make eco' after flow/eco.tcl, in a process of its own, so that the
# router does not share memory with the repair session's timing data. It
# reads 7_1_eco_repaired.odb, whose changed nets have no wires and new global
# routes, routes them in detail, fills again, writes 6_1_fill.odb back (the
# database the ECO started from is kept as 6_1_fill_pre_eco.odb), then
# extracts the result with the kit's rules at both corners and reports it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_repaired.odb 7_1_eco_repaired.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "ECO route: 7_1_eco_repaired.odb holds no global routes"
}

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
detailed_route {*}$route_args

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
