# Placed design checks

set failures {}
set started [clock milliseconds]
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc progress {message} {
  puts [format "\[%5.1f s\] %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $message]
}
set full [expr {$::env(CHECK_SCOPE) eq "full"}]

# Load the placed design with the flow's libraries
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
progress "Loaded [file tail $::env(CHECK_ODB)], checking it against [file tail $::env(CHECK_SDC)]"

# Make every object query of the constraints fail when it matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::${query}_unchecked
  proc ::$query {args} [format {
    set found [%s_unchecked {*}$args]
    if {[llength $found] == 0} {
      error "constraint query '%s $args' matches nothing"
    }
    return $found
  } $query $query]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail $message
}

# Every endpoint constrained, every input delayed, no loops
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -multiple_clock -no_clock -loops -generated_clocks]
set findings [string trim [sta::redirect_string_end]]
set unconstrained_only [regexp {^Warning: There are \d+ unconstrained endpoints\.(\n  \S+)*$} $findings]

# OpenSTA passes no edge through an ICG whose enable is held at 1, as scan_en
# holds it in shift mode, so the registers behind the gates look unconstrained
# although sign-off times them. Hold the scan flip-flops' SE pins instead of the
# port, let the gates pass the clock, and require every endpoint constrained then.
if {$unconstrained_only && [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] eq "1"} {
  progress "[lindex $findings 3] endpoints unconstrained behind clock gates held open; checking again with the gates passing the clock"
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend scan_enables [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SE"]
    }
  }
  set_case_analysis 1 $scan_enables
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listed [split [string trim [sta::redirect_string_end]] \n]

  # The gates' own SE pins are now fed by a port without a delay; drop them
  set findings {}
  foreach line [lrange $listed 1 end] {
    set pin [string trim $line]
    set found [sta::find_pin $pin]
    if {$found ne "NULL" && [file tail $pin] eq "SE" && [string match ICG* [[[$found instance] cell] name]]} {
      continue
    }
    lappend findings $pin
  }
  set clean [expr {[llength $findings] == 0}]
  if {!$clean} {
    set findings "[llength $findings] endpoints unconstrained: [join [lrange $findings 0 20] {, }]"
  }
}
if {!$clean || $findings ne ""} {
  fail "check_setup: $findings"
}
progress "Constraints read and check_setup done"

if {$full} {
  # Supplies: every cell joined to VDD and VSS, and both grids in one piece
  set expected {VDD 0 VSS 0}
  set supply_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $supply_pins $master]} {
      set counts {VDD 0 VSS 0}
      foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
          POWER { dict incr counts VDD }
          GROUND { dict incr counts VSS }
        }
      }
      dict set supply_pins $master $counts
    }
    dict for {net count} [dict get $supply_pins $master] {
      dict incr expected $net $count
    }
  }
  foreach net {VDD VSS} {
    set joined [llength [[$block findNet $net] getITerms]]
    if {$joined != [dict get $expected $net]} {
      fail "$joined of [dict get $expected $net] $net pins are on $net: run global_connect after adding cells"
    }
    # Cells join the rails only once they are legal, so before detailed
    # placement only the grid's own shapes are checked.
    set grid_args [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
      fail "check_power_grid $net: $message"
    }
  }
  progress "Supplies checked"

  # Macros: fixed, inside the core, clear of each other
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] leaves the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  progress "[llength $macros] macros checked"

  # Legal placement of the standard cells, once detailed placement has run
  if {$::env(CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} message]} {
      fail "check_placement: $message"
    }
    progress "Placement legality checked"
  }

  # Threshold-voltage mix, against the 35% SLVT share
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
  progress [format "SLVT share: %d of %d cells, %.1f%%" $slvt $cells $share]
  if {$share > 35.0} {
    fail [format "SLVT share %.1f%% is over 35%%" $share]
  }

  # Timing summary at the slow corner with placement parasitics
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set report $::env(CHECK_TIMING)
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 30 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  progress [format "Placed setup: WNS %.1f ps, TNS %.1f ps, report in %s" [sta::worst_slack -max] [sta::total_negative_slack -max] $report]
}

if {[llength $failures]} {
  puts "[llength $failures] checks failed on [file tail $::env(CHECK_SDC)]"
  exit 1
}
progress "Placed design checks passed on [file tail $::env(CHECK_SDC)]"
