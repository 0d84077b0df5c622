# Placed design checks

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Load the placed design with the flow's libraries
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "Checking [file tail $::env(CHECK_ODB)] against [file tail $::env(CHECK_SDC)]"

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
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint constrained, every input delayed, no loops
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -multiple_clock -no_clock -loops -generated_clocks]
set findings [string trim [sta::redirect_string_end]]
if {!$clean || $findings ne ""} {
  fail "check_setup: $findings"
}

# Supplies: every cell joined to VDD and VSS, and both grids in one piece
set unjoined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
      incr unjoined
      if {$unjoined <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
      }
    }
  }
}
if {$unjoined > 0} {
  fail "$unjoined supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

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
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Legal placement of the standard cells
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  set violations [check_placement -verbose]
  if {$violations != 0} {
    fail "$violations placement violations"
  }
}

# Threshold-voltage mix, against the 35% SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > 35.0} {
  fail [format "SLVT share %.1f%% is over 35%%" $share]
}

# Timing summary
if {[info exists ::env(CHECK_TIMING)] && $::env(CHECK_TIMING) ne ""} {
  set report $::env(CHECK_TIMING)
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 30 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
  puts [format "Placed setup: WNS %.1f ps, TNS %.1f ps (report in %s)" [sta::worst_slack -max] [sta::total_negative_slack -max] $report]
}

if {[llength $failures]} {
  puts "[llength $failures] checks failed on [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "Placed design checks passed on [file tail $::env(CHECK_SDC)]"
