# After the clock tree

# Taps of the trunk
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clktrunk_tap_* $name]} {
    dict set ::clock_taps [string range $name 13 end] [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet] $inst]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set feed [[$inst findITerm CLK] getNet]
    if {$feed ne "NULL" && [string match clknet_trunk_* [$feed getName]]} {
      dict set ::clock_taps gate_$name [list $feed [[$inst findITerm GCLK] getNet] $inst]
    }
  }
}
if {[dict size $::clock_taps] == 0} {
  error "Tap balance: no tap of the clock trunk found"
}
# The taps of the pass-through stages, which hold port registers only
set ::port_taps {south north_edge}

# Map every net of each tap's tree to its tap
set ::tap_of_net {}
dict for {tap entry} $::clock_taps {
  set queue [list [lindex $entry 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    dict set ::tap_of_net [$net getName] $tap
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}

# Mean core_clk arrival of each tap's registers at each corner, in ps
source /opt/signoff/sdc.tcl
proc tap_means {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums {}
  dict for {pin corners} [dict get $latencies core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![dict exists $::tap_of_net [$net getName]]} {
      error "Tap balance: [get_full_name $pin] hangs under no tap of the trunk"
    }
    set tap [dict get $::tap_of_net [$net getName]]
    dict for {corner time} $corners {
      dict lappend sums [list $tap $corner] [expr {1e12 * $time}]
    }
  }
  set means {}
  dict for {key times} $sums {
    lassign $key tap corner
    dict set means $tap $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $tap count [llength $times]
    dict set means $tap $corner,min [tcl::mathfunc::min {*}$times]
    dict set means $tap $corner,max [tcl::mathfunc::max {*}$times]
  }
  return $means
}

proc report_taps {round means target} {
  dict for {tap figures} $means {
    puts [format "Tap balance round %s: %-36s %5d registers, slow %.1f ps (%.1f to %.1f), %+.1f ps from the target, fast %.1f ps, %d pads" \
      $round $tap [dict get $figures count] [dict get $figures slow] [dict get $figures slow,min] [dict get $figures slow,max] \
      [expr {[dict get $figures slow] - $target}] [dict get $figures fast] [dict get $::tap_pads $tap]]
  }
}

# Put count buffers right ahead of a tap's driver, beside it
set ::tap_pads [dict map {tap entry} $::clock_taps {expr 0}]
proc pad_tap {tap count cell} {
  lassign [dict get $::clock_taps $tap] feed root inst
  lassign [$inst getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [get_pins [$inst getName]/[expr {[string match gate_* $tap] ? "CLK" : "A"}]]
  for {set n 0} {$n < $count} {incr n} {
    dict incr ::tap_pads $tap
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clkbuf_pad_[dict get $::tap_pads $tap]_$tap
  }
}

# Clock each SRAM ahead of its registers. A new buffer A, of the leaf buffers'
# kind, is fed from a tree net above the nearest leaf and stands beside that
# net's load on the leaf's side; its output runs to the SRAM pin alone, through
# a repeater R at the pin where the pin is over 40 um away. The read paths from
# the SRAMs into the key compare and the slot match are the longest of their
# units, while the registers that drive the SRAM inputs sit beside the macros,
# so an earlier edge is worth more on the read side, and it gives the macros'
# 50 ps input hold room. A starts two levels above the leaf; where an SRAM then
# arrives less than 20 ps before the mean of its tap's registers, A moves one
# level up, three at most and not above its tap's driver, and the arrivals are
# printed. The leaf is never one of a gated tree or of a pass-through tap,
# whose registers are port registers and stay unloaded. The taps are balanced
# after this, with the SRAM loads on them, so that each SRAM moves with its
# tap, and an SRAM that is then still late moves up through its tap's pads.
#
# Joined straight to the nearest leaf net (run r10), four key-store pins hung
# 52 to 78 um from their buffer and their read paths lost 100 ps against
# placement. A copy of the leaf at the pin (run v2) stretched the leaf's feed net
# by up to 84 um and clocked an SRAM 173 ps after its capturing register, and A
# beside the leaf's driver without a repeater still left the farthest key-store
# pins 64 and 81 ps after the mean, from the wire's resistance into the pin.
set leaves {}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_leaf_*" [$inst getName]]} {
    lappend leaves $inst
  }
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clktrunk_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [dict exists $::tap_of_net [$output getName]]} {
    lappend tree_buffers $inst
  }
}

# The driver instance of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Put buffer A of SRAM k on the tree net that is LEVEL steps above its leaf
proc feed_sram {k level} {
  set entry [dict get $::sram_feeds $k]
  set ups [dict get $entry ups]
  if {$level >= [llength $ups]} {
    return 0
  }
  lassign [lindex $ups $level] feed beside
  set buffer [dict get $entry buffer]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
  lassign [$beside getLocation] x y
  $buffer setLocation $x $y
  dict set ::sram_feeds $k level $level
  return 1
}

set ::sram_feeds {}
set ::sram_clock_nets {}
set repeaters 0
set k 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  incr k
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # A key-store pin stands in a channel and hangs on a buffer of that
  # channel's tap. The nearest leaf can be another channel's, and the wire
  # from there left the channel 3 pins after their registers; that tap holds
  # 16 registers and may have no leaf level of its own.
  set own ""
  dict for {tap tap_entry} $::clock_taps {
    lassign [[lindex $tap_entry 2] getLocation] x y
    if {[string match channel_* $tap] && abs($x - $pin_x) < 20 * $units} {
      set own $tap
    }
  }
  set passes [list [list "" $leaves]]
  if {$own ne ""} {
    set passes [linsert $passes 0 [list $own $tree_buffers]]
  }
  set nearest ""
  foreach pass $passes {
    lassign $pass choice candidates
    if {$nearest ne ""} {
      break
    }
    set best 1e18
    foreach inst $candidates {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net == "NULL" || ![dict exists $::tap_of_net [$output_net getName]]} {
        continue
      }
      set tap [dict get $::tap_of_net [$output_net getName]]
      if {[string match gate_* $tap] || $tap in $::port_taps || ($choice ne "" && $tap ne $choice)} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
        set host $tap
      }
    }
  }
  if {$nearest == ""} {
    error "No leaf buffer of $root for [[$iterm getInst] getName]"
  }
  # The nets above the leaf, each with the buffer that it feeds on the leaf's side
  set ups {}
  set below $nearest
  while {![string match clktrunk_tap_* [$below getName]]} {
    set net [[$below findITerm A] getNet]
    if {$net == "NULL"} {
      break
    }
    lappend ups [list $net $below]
    set driver [net_driver $net]
    if {$driver == "" || [$driver findITerm A] == "NULL"} {
      break
    }
    set below $driver
  }
  if {[llength $ups] == 0} {
    error "The leaf [$nearest getName] has no net before it"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_${k}_$root"]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_${k}_$root"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  dict set ::sram_feeds $k [dict create buffer $buffer ups $ups level 0 pin $iterm tap $host]
  feed_sram $k [expr {min(1, [llength $ups] - 1)}]
  lassign [$buffer getLocation] x y
  set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
  if {$reach > 40.0} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "clkbuf_sram_${k}_repeat_$root"]
    $repeater setLocation $pin_x $pin_y
    $repeater setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "clknet_sram_${k}_pin_$root"]
    $pin_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $pin_net
    $iterm connect $pin_net
    lappend ::sram_clock_nets [$pin_net getName]
    incr repeaters
  } else {
    $iterm connect $net
    lappend ::sram_clock_nets [$net getName]
  }
  puts [format "%s/%s on %s, %d levels above %s of tap %s, %.1f um from the pin%s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [expr {[dict get $::sram_feeds $k level] + 1}] [$nearest getName] \
    $host $reach [expr {$reach > 40.0 ? ", with a repeater" : ""}]]
}
global_connect
detailed_placement
puts "Gave [llength $::sram_clock_pins] SRAM clock pins buffers of their own, $repeaters with repeaters"

# The core_clk arrival at an SRAM pin at the slow corner, in ps
source /opt/signoff/sdc.tcl
proc sram_arrival {k} {
  set net_name [lindex $::sram_clock_nets [expr {$k - 1}]]
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} {
      error "SRAM clock [get_full_name $pin]: no core_clk arrival at the slow corner"
    }
    return [list [get_full_name $pin] [expr {1e12 * [dict get $times core_clk slow]}]]
  }
  error "SRAM clock net $net_name has no input pin"
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [tap_means]
  set moved 0
  dict for {k entry} $::sram_feeds {
    lassign [sram_arrival $k] pin_name arrival
    set tap_mean [dict get $means [dict get $entry tap] slow]
    puts [format "SRAM clock round %d: %s at %.1f ps, %+.1f ps from the register mean of tap %s, level %d" \
      $round $pin_name $arrival [expr {$arrival - $tap_mean}] [dict get $entry tap] [dict get $entry level]]
    if {$round < 3 && $arrival > $tap_mean - 20.0} {
      incr moved [feed_sram $k [expr {[dict get $entry level] + 1}]]
    }
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
}

# Balance the taps of the trunk. The tree builder balances each tap on its own
# and never a gated tree against the rest, so every tap whose mean arrival at
# the slow corner lies early is padded with buffers ahead of its driver, or of
# its clock gate, up to the latest tap. A BUFx4 pad adds about 25 ps there, so
# the first round stays short of the gap. Later rounds take each tap's own step
# as measured and may add one BUFx3, about 0.6 of a step, which halves what is
# left over.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [tap_means]
set target [tcl::mathfunc::max {*}[lmap tap [dict keys $means] {dict get $means $tap slow}]]
set steps [dict map {tap entry} $::clock_taps {expr 25.0}]
set small_share 0.6
for {set round 0} {$round < 4} {incr round} {
  report_taps $round $means $target
  set added {}
  dict for {tap figures} $means {
    set gap [expr {$target - [dict get $figures slow]}]
    set step [dict get $steps $tap]
    set large [expr {int(floor($gap / $step))}]
    set small 0
    if {$round > 0} {
      set best [expr {abs($gap)}]
      set large 0
      for {set count 0} {$count <= int(ceil($gap / $step))} {incr count} {
        foreach extra {0 1} {
          set miss [expr {abs($gap - $step * ($count + $small_share * $extra))}]
          if {$miss < $best - 1.0} {
            set best $miss
            set large $count
            set small $extra
          }
        }
      }
    }
    if {$large > 0} {
      pad_tap $tap $large BUFx4_ASAP7_75t_L
    }
    if {$small > 0} {
      pad_tap $tap 1 BUFx3_ASAP7_75t_L
    }
    if {$large + $small > 0} {
      dict set added $tap [expr {$large + $small_share * $small}]
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  estimate_parasitics -placement
  set before $means
  set means [tap_means]
  dict for {tap count} $added {
    set moved [expr {[dict get $means $tap slow] - [dict get $before $tap slow]}]
    if {$moved > 5.0} {
      dict set steps $tap [expr {$moved / $count}]
    }
  }
}
detailed_placement
estimate_parasitics -placement
set means [tap_means]
report_taps end $means $target
set tap_slow [lmap tap [dict keys $means] {dict get $means $tap slow}]
set tap_fast [lmap tap [dict keys $means] {dict get $means $tap fast}]
puts [format "Tap balance: %d pad buffers on %d taps, tap means spread over %.1f ps at the slow corner and %.1f ps at the fast one" \
  [tcl::mathop::+ {*}[dict values $::tap_pads]] [dict size $::clock_taps] \
  [expr {[tcl::mathfunc::max {*}$tap_slow] - [tcl::mathfunc::min {*}$tap_slow]}] \
  [expr {[tcl::mathfunc::max {*}$tap_fast] - [tcl::mathfunc::min {*}$tap_fast]}]]

# Move an SRAM that still arrives less than 20 ps before its tap's registers
# up through the pads of its tap, one pad a round. A tap of a few registers
# has too shallow a tree to feed its SRAMs early enough from inside it (in
# trial ck6 the channel 3 pins came 17 to 19 ps after the register mean).
proc raise_sram {k} {
  set buffer [dict get $::sram_feeds $k buffer]
  set input [$buffer findITerm A]
  set driver [net_driver [$input getNet]]
  if {$driver eq "" || ![regexp {^(clktrunk_tap_|clkbuf_pad_)} [$driver getName]]} {
    return 0
  }
  set above [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $above
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  dict set ::sram_feeds $k level [expr {[dict get $::sram_feeds $k level] + 1}]
  return 1
}

for {set round 0} {$round < 6} {incr round} {
  set moved 0
  dict for {k entry} $::sram_feeds {
    lassign [sram_arrival $k] pin_name arrival
    set tap_mean [dict get $means [dict get $entry tap] slow]
    if {$arrival > $tap_mean - 20.0} {
      set raised [raise_sram $k]
      incr moved $raised
      puts [format "SRAM clock, after the pads: %s at %.1f ps, %+.1f ps from the register mean of tap %s, %s" \
        $pin_name $arrival [expr {$arrival - $tap_mean}] [dict get $entry tap] [expr {$raised ? "moved up" : "no pad above"}]]
    }
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
  set means [tap_means]
}
dict for {k entry} $::sram_feeds {
  lassign [sram_arrival $k] pin_name arrival
  puts [format "SRAM clock at the end: %s at %.1f ps, %+.1f ps from the register mean of tap %s, %+.1f ps from the target, level %d" \
    $pin_name $arrival [expr {$arrival - [dict get $means [dict get $entry tap] slow]}] [dict get $entry tap] \
    [expr {$arrival - $target}] [dict get $entry level]]
}
detailed_placement

# Delay an SRAM that arrives more than 25 ps before the flip-flop mean by one
# BUFx2 ahead of its buffer A a round, since the core clock's 80 ps skew limit
# holds over every sink. A BUFx2 there adds about 22 ps at SS; at the SRAM pin
# itself it added 79 ps. With a limit of 30 ps (run r46) the domain spread
# over 57.7 ps at SS on placement parasitics, against 65.7 ps without pads
# (run r45), and bucket bank 1, left 32 ps early, was the earliest sink.
proc sram_pin_arrival {k} {
  set iterm [dict get $::sram_feeds $k pin]
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow]} {
    error "SRAM clock [get_full_name $pin]: no core_clk arrival at the slow corner"
  }
  return [list $pin [expr {1e12 * [dict get $times core_clk slow]}]]
}

set sram_pads 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set flop_mean [mean_clock_arrival core_clk slow]
  set padded 0
  dict for {k entry} $::sram_feeds {
    lassign [sram_pin_arrival $k] pin arrival
    set early [expr {$flop_mean - $arrival}]
    puts [format "SRAM clock pad round %d: %s at %.1f ps, %.1f ps before the flip-flop mean" \
      $round [get_full_name $pin] $arrival $early]
    if {$early <= 25.0} {
      continue
    }
    set buffer [dict get $entry buffer]
    lassign [$buffer getLocation] x y
    incr sram_pads
    insert_buffer -load_pins [get_pins [string map {\\ {}} [$buffer getName]]/A] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clkbuf_sram_pad_${sram_pads}_$k
    incr padded
  }
  if {$padded == 0} {
    break
  }
  detailed_placement
}
puts "SRAM clock pads: $sram_pads"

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
# The repairer's hold pass stalls on a few hundred endpoints and ignores its
# iteration bound (run r13: past 1,600 of 1,500 with the worst still at
# -51.9 ps), so it is bounded by its buffer share and may stop there
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)} message]} {
  # Only the buffer bound may stop it; any other error stops the flow
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "Hold repair stopped: $message"
}
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_DIR)/hold_fix.tcl
set hold_buffers [fix_hold_at_loads $::env(HOLD_SLACK_MARGIN) $::env(HOLD_BUF_CELL) 4]
puts "Hold at loads: $hold_buffers buffers in all"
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
