# ECO on the routed database: slew, capacitance, hold and a bounded setup repair
#
# Run by 'make eco' after 'make gds'. It reads the filled
# database 6_1_fill.odb, extracts it with the kit's rules at both corners,
# repairs with only new and resized cells free to move, removes the wires of
# the nets whose pins changed or moved, routes them again globally and
# writes 7_1_eco_repaired.odb. flow/eco_route.tcl then routes them in detail,
# fills again and writes 6_1_fill.odb back (the database the ECO started from
# is kept as 6_1_fill_pre_eco.odb). 'make eco' then runs the final report and
# the GDS again from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The flow's dont-use list binds the ECO's repair as it binds each stock
# stage, which sets it itself. Without it, release run r40's ECO took 497
# HB4xp67 hold buffers, ten HB1xp67 as wire and slew buffers (one of them on
# the worst setup path after the reroute, at 432.8 ps of slew) and 30 x1p5
# gates, none of which the database before it held.
if {![env_var_exists_and_non_empty DONT_USE_CELLS]} {
  error "ECO: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extracted parasitics at each corner from the kit's rules
proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_$tag.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_report {tag} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
      puts [format "ECO %s: %s %s slack %.1f ps at %s" $tag $corner $side \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_check_types -max_slew -max_capacitance -violators -digits 1 > [file join $::env(REPORTS_DIR) eco_${tag}_electrical.rpt]
  set stream [open [file join $::env(REPORTS_DIR) eco_${tag}_electrical.rpt]]
  set lines [llength [split [read $stream] "\n"]]
  close $stream
  puts "ECO $tag: electrical report of $lines lines in eco_${tag}_electrical.rpt"
}

eco_extract before
eco_report before

# Where every cell stands now, so that moved and new cells are found after
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Clock nets whose register clock pins are slower than ECO_CLOCK_SLEW ps at
# the slow corner are split in two: the leaf buffer keeps the half of its
# registers on one side of the median along the net's long axis, and a copy of
# it, fed from the same parent net, takes the other half. Both stand at the
# centre of their halves. The registers stay at the same tree level, so no
# branch gets a buffer more. In release run r35, leaves of 40 to 44 stage-two
# registers over 94 um of the south band reached 66.4 ps at TT against 60.
proc eco_split_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        # Register clock pins, and the tree builder's dummy loads (clkload*)
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([[$iterm getMTerm] getName] ne "CLK"
            && ![string match "clkload*" [[$iterm getInst] getName]])} {
          set registers 0
        }
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || !$registers || [llength $sinks] < 8} {
      continue
    }

    # Only leaves driven by a buffer, never a clock gate
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "ECO clock split: clock net [$net getName] not found in the timing graph"
    }
    set worst 0
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit_ps} {
      continue
    }
    set buffer [$driver getInst]
    set input [[lindex $inputs 0] getNet]
    if {$input eq "NULL"} {
      continue
    }
    # Halves along the longer side of the sinks' box
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set ordered {}
    foreach iterm $sinks {
      set xy [$iterm getAvgXY]
      lappend ordered [list [lindex $xy [expr {$axis + 1}]] [lindex $xy 1] [lindex $xy 2] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    set first [lrange $ordered 0 [expr {$half - 1}]]
    set second [lrange $ordered $half end]
    # Each half gets a buffer of half the leaf's strength, so that the
    # driver's delay stays and only the shorter wire makes the registers earlier
    set half_master [[ord::get_db] findMaster $::env(ECO_CLOCK_SPLIT_BUFFER)]
    if {$half_master eq "NULL"} {
      error "ECO clock split: no cell $::env(ECO_CLOCK_SPLIT_BUFFER)"
    }
    set index $split
    while {[$block findInst "eco_clock_split_$index"] ne "NULL" || [$block findNet "eco_clock_split_${index}_net"] ne "NULL"} {
      incr index
    }
    set name "eco_clock_split_$index"
    set leaf_master [[$buffer getMaster] getName]
    if {[$half_master getWidth] < [[$buffer getMaster] getWidth]} {
      $buffer swapMaster $half_master
    } else {
      set half_master [$buffer getMaster]
    }
    set copy [odb::dbInst_create $block $half_master $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach entry $second {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst group} [list $buffer $first $copy $second] {
      set x 0
      set y 0
      foreach entry $group {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      set master [$inst getMaster]
      set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "ECO clock split: %s (%s, %d register clock pins, %.1f ps at the slow corner) and %s, both %s, take %d and %d" \
      [$buffer getName] $leaf_master [llength $sinks] $worst $name [$half_master getName] [llength $first] [llength $second]]
    incr split
  }
  global_connect
  puts "ECO: $split clock nets split"
}
eco_split_clock_nets $::env(ECO_CLOCK_SLEW)

# The split nets and the nets of the cells that repair adds have no
# extracted parasitics, so the repairer counts them as wires of no length
# (EST-0027). A placement estimate of every net followed by the extracted
# parasitics again stopped the setup repair with GRT-0703 (trial r39).

repair_design_helper

# The pass-through crossing buffers (pass_cross_*) and their nets are
# dont-touch, so that repair leaves the 260 um crossing alone. A hold miss on
# a crossing can only take a delay cell in front of the buffer, whose input is
# the stage-one register's only load, and the repairer skips dont-touch loads
# and stops (RSZ-3009 on stage_one[422] in release run r27). The buffers are
# free during hold repair alone; the crossing nets stay dont-touch throughout.
set crossing_buffers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match "pass_cross_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend crossing_buffers $inst
  }
}
puts "ECO: [llength $crossing_buffers] crossing buffers free for hold repair"
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "ECO hold repair stopped: $message"
}
foreach inst $crossing_buffers {
  $inst setDoNotTouch 1
}
# flow/hold_fix.tcl is not used here: it estimates placement parasitics and
# legalizes between passes, which replaced the extracted parasitics and left
# 2,360 pins under the margin after one pass (trial on run r16's database)
# Every violating endpoint, to ECO_SETUP_MARGIN ps: cells that the repair
# adds get no extracted parasitics in this session
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_timing_helper -setup -max_passes $::env(ECO_SETUP_PASSES)

# Hold again, since the setup repair's swaps and sizes take hold margin
foreach inst $crossing_buffers {
  $inst setDoNotTouch 0
}
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "ECO hold repair after setup stopped: $message"
}
foreach inst $crossing_buffers {
  $inst setDoNotTouch 1
}

# Legalize with only new, moved and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose cells are new, resized or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "ECO: [dict size $touched] nets touched, $wires wires removed"
global_route -end_incremental

# The detailed routing of the touched nets runs in a process of its own
# (flow/eco_route.tcl), without this session's timing data and parasitics.
# In one process the router's first pass over the die grew past the
# machine's 48 GB and was killed in release run r35 (31 GB at 10% of the
# pass, against 18 GB in the same pass of the flow's own routing stage).
# The global routes of every net are kept in the database.
orfs_write_db [file join $::env(RESULTS_DIR) 7_1_eco_repaired.odb]
orfs_write_sdc [file join $::env(RESULTS_DIR) 7_1_eco_repaired.sdc]
