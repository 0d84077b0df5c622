# Scan chain stitching by location

source $::env(FLOW_DIR)/scan_lib.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Gather the scan flip-flops of each clock
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [flop_clock_port $inst]
  if {$port ni $::scan_clock_ports} {
    utl::error FLW 731 "Scan flip-flop [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
  dict set domain $inst $port
}

# Loads of a net through buffers and inverters
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[flop_loads [[$inst getFirstOutput] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

# Driver of a net through buffers and inverters
proc flop_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# Keep each synchronizer's first stage right before its second stage, so that
# the first stage feeds no other flip-flop and never ends a chain. A first stage
# takes its data from a flip-flop on TCK; core_clk and axi_clk are one
# synchronous pair, so their handshake flip-flops are ordinary chain members.
set first_stages {}
foreach inst [dict keys $domain] {
  set source [flop_driver [[$inst findITerm D] getNet]]
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  if {[flop_clock_port $source] in $::scan_clock_ports} {
    continue
  }
  set next [flop_loads [[$inst findITerm QN] getNet]]
  if {[llength $next] != 1 || ![dict exists $domain [lindex $next 0]]} {
    utl::error FLW 732 "Synchronizer stage [$inst getName] does not feed exactly one scan flip-flop"
  }
  dict set first_stages $inst [lindex $next 0]
}
set second_stages [dict values $first_stages]

# Units in chain order: a flip-flop, or a synchronizer's two stages
proc units_of {insts first_stages second_stages} {
  set units {}
  foreach inst $insts {
    if {$inst in $second_stages} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $first_stages $inst]} {
      lappend units [list $x $y [list $inst [dict get $first_stages $inst]]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  return $units
}

# Split units into strips of equal size by x, and run each strip down its west
# half and back up its east half in 5.4 um bands, so that both ends sit at the north.
proc order_strip {units} {
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set band [expr {int(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set keyed {}
    foreach unit $part {
      lassign $unit x y
      set row [expr {$y / $band}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc split_chains {units count} {
  set by_x [lsort -integer -index 0 $units]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [order_strip [lrange $by_x $first $last]]
  }
  return $chains
}

set chains {}
foreach {port count} $::scan_chain_counts {
  set units [units_of [dict get $flops $port] $first_stages $second_stages]
  foreach chain [split_chains $units $count] {
    set insts {}
    foreach unit $chain {
      lappend insts {*}[lindex $unit 2]
    }
    lappend chains [list $port $insts]
  }
}

# Buffer each scan input at its port, as for every other input
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_input_buffer_[regsub -all {\W} $name _]"]
  set inner [odb::dbNet_create $block "[regsub -all {\W} $name _]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

# Drive each scan output through a buffer at its port, as for every other output
proc output_buffer {bterm source} {
  set block [ord::get_db_block]
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_output_buffer_$name"]
  set outer [odb::dbNet_create $block "${name}_port"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $outer
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $outer
}

# Free a scan output from its tie-low driver
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || $driver eq ""} {
      break
    }
    set next [$driver getFirstInput]
    set next [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Give a scan branch its own buffer where the flip-flop's output also drives a
# dont-touch cell (a pass-through crossing buffer). Repair stops (RSZ-3006)
# when such a net needs a buffer in front of its loads: in release run r32,
# chain 12 ended on stage_one[245], whose net ran 120 um to the scan_out port.
set ::branch_buffers 0
proc scan_branch {inst net} {
  set guarded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      set guarded 1
    }
  }
  if {!$guarded} {
    return $net
  }
  set block [ord::get_db_block]
  set name "scan_branch_[incr ::branch_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${name}_buffer"]
  set branch [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $branch
}

# Stitch each chain from scan_in to scan_out; SDFH has only QN, so every stage inverts
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain clock scan_in scan_out length, then the flip-flops from scan_in to scan_out (every stage inverts)"
set index 0
foreach chain $chains {
  lassign $chain port insts
  set clock [dict get {clk core_clk axi_aclk axi_clk} $port]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [port_buffer $scan_in]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [scan_branch $inst [[$inst findITerm QN] getNet]]
  }
  free_output $scan_out
  $scan_out connect [output_buffer $scan_out $previous]
  puts $file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $insts]"
  foreach inst $insts {
    puts $file "  [$inst getName]"
  }
  utl::info FLW 733 "Chain $index on $clock: [llength $insts] flip-flops"
  incr index
}
close $file
utl::info FLW 734 "Stitched $index chains, [dict size $first_stages] synchronizer stages kept in pairs, list in $::env(SCAN_CHAIN_FILE)"
utl::info FLW 735 "Buffered $::branch_buffers scan branches off dont-touch loads"

