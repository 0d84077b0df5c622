# Core clock skew check

set limit_ps 80.0
set clock_name core_clk
set corner $::env(SKEW_CORNER)
set odb_file $::env(SKEW_ODB)
set sdc_file $::env(SKEW_SDC)
set spef_file $::env(SKEW_SPEF)
set platform [file join $::env(FLOW_HOME) platforms asap7]

proc fail {message} {
  puts "CHECK-SKEW FAIL: $message"
  exit 1
}

if {$corner ni {SS FF}} {
  fail "corner '$corner' is neither SS nor FF"
}
foreach input [list $odb_file $sdc_file] {
  if {![file exists $input]} {
    fail "$corner: no file $input"
  }
}

# Read the corner's Liberty for every threshold voltage
# The kit's Liberty has timing groups on output ports, which OpenSTA warns about at every cell.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}

# The SRAMs have one typical view, which serves both corners
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the design, its constraints and its parasitics
puts "check-skew: $corner: reading $odb_file"
read_db $odb_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "$corner: no parasitics file $spef_file"
  }
  read_spef $spef_file
  set parasitics "extracted, [file tail $spef_file]"
} else {
  # Estimate clock wires on M5, as the flow's tree step does, rather than at
  # the platform's average of 51 ohm/um. On the final layout of run r16 the
  # two estimates gave 116.2 and 262.0 ps at SS, and its extraction 137.9 ps.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}
puts "check-skew: $corner: parasitics $parasitics"

# Refuse a database without a clock tree
set block [ord::get_db_block]
set tree_cells 0
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr tree_cells
      set output [$inst getFirstOutput]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
puts "check-skew: $corner: $tree_cells clock buffers and inverters on $clock_name"
if {$tree_cells == 0} {
  fail "$corner: [file tail $odb_file] has no clock tree on $clock_name"
}

# Late arrival of the rising clock edge at a pin, in seconds
proc arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]} {
      continue
    }
    if {$path_clock eq $::clock_name} {
      set time [$path arrival]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

# Sort the register clock pins into flip-flops and macros
sta::worst_slack_cmd max
set flops {}
set macros {}
set gates 0
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  if {$master eq "NULL"} {
    fail "$corner: no master for [get_full_name $pin]"
  }
  if {[$master isBlock]} {
    lappend macros $pin
  } elseif {[string match ICG* [$master getName]]} {
    incr gates
  } else {
    lappend flops $pin
  }
}
puts "check-skew: $corner: $clock_name reaches [llength $flops] flip-flops and [llength $macros] macro clock pins, $gates clock gates left out as tree cells"
if {[llength $flops] == 0} {
  fail "$corner: no flip-flop on $clock_name"
}
if {[llength $macros] != 11} {
  fail "$corner: $clock_name reaches [llength $macros] macro clock pins, not the eleven SRAMs"
}

# Measure the spread
set times {}
foreach pin $flops {
  set time [arrival $pin]
  if {$time eq ""} {
    fail "$corner: no propagated arrival of $clock_name at [get_full_name $pin]"
  }
  lappend times [list [expr {1e12 * $time}] [get_full_name $pin] $pin]
}
set times [lsort -real -index 0 $times]
lassign [lindex $times 0] earliest earliest_pin
lassign [lindex $times end] latest latest_pin
set total 0.0
foreach entry $times {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $times]}]
set spread [expr {$latest - $earliest}]
puts [format "check-skew: %s: earliest flip-flop %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "check-skew: %s: latest flip-flop %.1f ps at %s" $corner $latest $latest_pin]
puts [format "check-skew: %s: mean %.1f ps over %d flip-flops" $corner $mean [llength $times]]

# Find the key-store row and its channels
set units [expr {double([$block getDbUnitsPerMicron])}]
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_key_store.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend row [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
  }
}
if {[llength $row] == 0} {
  fail "$corner: no key-store macro, so the flip-flops can't be sorted into regions"
}
set row [lsort -real -index 0 $row]
set row_left [tcl::mathfunc::min {*}[lmap box $row {lindex $box 0}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $row {lindex $box 1}]]
set row_top [tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}]]
set channels {}
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  if {[lindex $right 0] - [lindex $left 2] > 4.0} {
    lappend channels [list [lindex $left 2] [lindex $right 0]]
  }
}

# Region of a flip-flop: the north band, the west block, a channel or the south band
proc region_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  if {$y >= $::row_top} {
    return "north band"
  }
  if {$x < $::row_left} {
    return "west block"
  }
  if {$y < $::row_bottom} {
    return "south band"
  }
  set index 0
  foreach channel $::channels {
    if {$x >= [lindex $channel 0] - 1.0 && $x <= [lindex $channel 1] + 1.0} {
      return "channel $index"
    }
    incr index
  }
  return "over the row"
}

# Unit of a flip-flop: its top-level instance, with the two pass-through stages apart
proc unit_of {name} {
  if {[regexp {^u_pass_through\.(stage_one|stage_two)} $name -> stage]} {
    return "u_pass_through $stage"
  }
  return [lindex [split $name .] 0]
}

# Print the mean, earliest and latest arrival of each group against the mean
proc report_groups {kind groups} {
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "check-skew: %s: %s %-32s %5d flip-flops, mean %+6.1f ps, earliest %+6.1f ps, latest %+6.1f ps" \
      $::corner $kind $key [llength $values] [expr {$group_mean - $::mean}] \
      [expr {[tcl::mathfunc::min {*}$values] - $::mean}] [expr {[tcl::mathfunc::max {*}$values] - $::mean}]]
  }
}

# Break the arrivals down by region and by unit, against the mean
set regions {}
set unit_groups {}
foreach entry $times {
  lassign $entry time name pin
  set inst [[sta::sta_to_db_pin $pin] getInst]
  dict lappend regions [region_of $inst] $time
  dict lappend unit_groups [unit_of [$inst getName]] $time
}
report_groups region $regions
report_groups unit $unit_groups

# List the macro clock pins against the flip-flop mean
set sinks $times
foreach pin $macros {
  set time [arrival $pin]
  if {$time eq ""} {
    fail "$corner: no propagated arrival of $clock_name at [get_full_name $pin]"
  }
  set time [expr {1e12 * $time}]
  puts [format "check-skew: %s: macro pin %s at %.1f ps, %+.1f ps from the flip-flop mean" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
  lappend sinks [list $time [get_full_name $pin] $pin]
}
puts [format "check-skew: %s: flip-flops alone spread %.1f ps" $corner $spread]

# Judge the spread over every sink, flip-flops and macro clock pins
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set spread [expr {$latest - $earliest}]
puts [format "check-skew: %s: earliest sink %.1f ps at %s" $corner $earliest $earliest_pin]
puts [format "check-skew: %s: latest sink %.1f ps at %s" $corner $latest $latest_pin]
set summary [format "%s %s spread %.1f ps over %d sinks, %d flip-flops and %d macro clock pins (limit %.0f ps, parasitics %s)" \
  $corner $clock_name $spread [llength $sinks] [llength $times] [llength $macros] $limit_ps $parasitics]
if {$spread > $limit_ps} {
  fail $summary
}
puts "CHECK-SKEW PASS: $summary"
