# Worst setup path of each unit pair

# List, for every pair of launching and capturing units with a failing
# endpoint, the number of failing endpoints and the worst path with its depth
# in cells, so that paths too long for any sizing go back to the RTL.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UNIT_ODB)
read_sdc $::env(UNIT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of {name} {
  set top [lindex [split $name ./] 0]
  return [expr {[string match u_* $top] ? $top : "top"}]
}

set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 1e9 {} {} 0]
  }
  lassign [dict get $pairs $key] count worst worst_start worst_end levels
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
    set levels [expr {[llength [get_property $path points]] / 2}]
  }
  dict set pairs $key [list $count $worst $worst_start $worst_end $levels]
}

set handle [open $::env(UNIT_REPORT) w]
puts $handle [format "%-42s %9s %9s %7s  %s" "launching -> capturing unit" endpoints "worst ps" levels "worst path"]
set ranked [lsort -real -index 0 [lmap key [dict keys $pairs] {list [lindex [dict get $pairs $key] 1] $key}]]
foreach item $ranked {
  set key [lindex $item 1]
  lassign [dict get $pairs $key] count worst start end levels
  puts $handle [format "%-42s %9d %9.1f %7d  %s -> %s" $key $count $worst $levels $start $end]
}
close $handle
puts "Wrote the worst path of [dict size $pairs] unit pairs to $::env(UNIT_REPORT)"
