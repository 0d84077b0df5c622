# Clock-tree drop map of a flow database

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_MAP_STAGE)
load_design $stage.odb $stage.sdc
source [file join $::env(FLOW_DIR) .. scripts bump_feed.tcl]
set_top_resistance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [file join $::env(RESULTS_DIR) clock_ir_map_$stage]
file mkdir $out_dir

proc fail {message} {
  puts "clock_ir_map: FAIL, $message"
  exit 1
}

# Collect the clock-tree cells from each clock port, as the clock-tree IR check does
set tree {}
foreach port {clk axi_aclk jtag_tck} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $tree [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst getFirstOutput]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      dict set tree [$inst getName] 1
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "clock_ir_map: [dict size $tree] clock-tree cells"

# Solve VDD at the slow corner, fed at sign-off's bumps
set points [read_bump_points [file join $::env(FLOW_DIR) .. signoff bumps.toml]]
set_power_activity -global -activity $::env(CLOCK_MAP_ACTIVITY)

# Give the pass-through bus the random data of the power-virus workload
set pass_pins [get_pins -quiet {u_pass_through.*/* pass_cross_*/*}]
if {[llength $pass_pins] == 0} {
  fail "no pass-through pin"
}
set_power_activity -pins $pass_pins -activity 0.5
set_power_activity -input_ports [get_ports pass_in*] -activity 0.5
puts "clock_ir_map: activity $::env(CLOCK_MAP_ACTIVITY), pass-through 0.5 at [llength $pass_pins] pins"
report_power -corner slow
set_pdnsim_net_voltage -net VDD -voltage 0.77
set_pdnsim_net_voltage -net VSS -voltage 0
feed_at_bumps VDD [dict get $points VDD]
set voltage_file [file join $out_dir VDD.voltage.csv]
analyze_power_grid -net VDD -corner slow -voltage_file $voltage_file

# Read the drop of each instance pin, the worst node and the clock-tree cells
set stream [open $voltage_file]
set header [gets $stream]
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
  fail "$voltage_file has the header '$header'"
}
set worst {-1 "" 0 0}
set cells {}
set bands {}
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    fail "$voltage_file has an unreadable line: $line"
  }
  lassign $fields instance terminal layer x y volts
  set instance [string map {\\ {}} $instance]
  set drop [expr {0.77 - $volts}]
  if {$drop > [lindex $worst 0]} {
    set worst [list $drop $instance $x $y]
  }
  set band [expr {int($y / 4.0)}]
  if {![dict exists $bands $band] || [dict get $bands $band] < $drop} {
    dict set bands $band $drop
  }
  if {[dict exists $tree $instance]} {
    if {![dict exists $cells $instance] || [lindex [dict get $cells $instance] 0] < $drop} {
      dict set cells $instance [list $drop $x $y]
    }
  }
}
close $stream
if {[dict size $cells] == 0} {
  fail "no clock-tree cell in $voltage_file"
}
puts [format "clock_ir_map: worst node %.2f mV (%.3f%%) at %s (%.1f, %.1f)" [expr {1000 * [lindex $worst 0]}] \
  [expr {100 * [lindex $worst 0] / 0.77}] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]

# List the worst clock-tree cells, each with its drop against the worst node's
set ranked [lsort -real -decreasing -index 1 [lmap {name value} $cells {list $name [lindex $value 0] [lindex $value 1] [lindex $value 2]}]]
foreach entry [lrange $ranked 0 29] {
  lassign $entry name drop x y
  puts [format "clock_ir_map: %-45s %.2f mV %.3f%% %.1f%% of worst at (%.1f, %.1f)" $name [expr {1000 * $drop}] \
    [expr {100 * $drop / 0.77}] [expr {100 * $drop / [lindex $worst 0]}] $x $y]
}

# Give the worst drop of each band 4 um deep, from the north edge down
foreach band [lsort -integer -decreasing [dict keys $bands]] {
  puts [format "clock_ir_map: y %5.1f to %5.1f um: worst %.3f%%" [expr {4.0 * $band}] [expr {4.0 * $band + 4.0}] \
    [expr {100 * [dict get $bands $band] / 0.77}]]
}
