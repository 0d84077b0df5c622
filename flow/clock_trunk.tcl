# Clock trunk

namespace eval clock_trunk {
  variable block [ord::get_db_block]
  variable units [expr {double([$block getDbUnitsPerMicron])}]
  variable master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  # Longest wire between two trunk buffers, in um
  variable step 60.0
  variable buffers 0
}

# Place a trunk buffer on a net and return its output net
proc clock_trunk::add_buffer {name point input {output_name ""}} {
  variable block
  variable units
  variable master
  variable buffers
  lassign [clear_of_fences {*}$point] x y
  set inst [odb::dbInst_create $block $master clktrunk_$name]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] \
    [expr {round($y * $units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  if {$output_name eq ""} {
    set output_name clknet_trunk_$name
  }
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  incr buffers
  return $output
}

# Move a point out of the placement fences, across the nearer long edge that
# lies inside the core
proc clock_trunk::clear_of_fences {x y} {
  variable block
  variable units
  set core [$block getCoreArea]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set x_min [expr {[$box xMin] / $units}]
      set x_max [expr {[$box xMax] / $units}]
      set y_min [expr {[$box yMin] / $units}]
      set y_max [expr {[$box yMax] / $units}]
      if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
        continue
      }
      if {$x_max - $x_min > $y_max - $y_min} {
        set below [expr {$y_min - 1.0 > [$core yMin] / $units}]
        set above [expr {$y_max + 1.0 < [$core yMax] / $units}]
        set y [expr {$below && (!$above || $y - $y_min < $y_max - $y) ? $y_min - 1.0 : $y_max + 1.0}]
      } else {
        set left [expr {$x_min - 1.0 > [$core xMin] / $units}]
        set right [expr {$x_max + 1.0 < [$core xMax] / $units}]
        set x [expr {$left && (!$right || $x - $x_min < $x_max - $x) ? $x_min - 1.0 : $x_max + 1.0}]
      }
    }
  }
  return [list $x $y]
}

# Length of a path of points, in um
proc clock_trunk::path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# The point at a distance along a path
proc clock_trunk::point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg && $leg > 0} {
      set share [expr {$distance / $leg}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

# Lay a chain of buffers along a path, one at its start and the rest evenly
# spaced short of its end, and return the net that reaches the end
proc clock_trunk::chain {name points stages input} {
  set length [path_length $points]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_buffer ${name}_$stage [point_along $points [expr {$length * $stage / $stages}]] $net]
  }
  return $net
}

# Key-store row and its channels
set clock_trunk::row {}
foreach inst [$clock_trunk::block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_key_store.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend clock_trunk::row [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $clock_trunk::units}}]
  }
}
if {[llength $clock_trunk::row] == 0} {
  error "Clock trunk: no key-store macro found"
}
set clock_trunk::row [lsort -real -index 0 $clock_trunk::row]
set row_left [tcl::mathfunc::min {*}[lmap box $clock_trunk::row {lindex $box 0}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $clock_trunk::row {lindex $box 1}]]
set row_right [tcl::mathfunc::max {*}[lmap box $clock_trunk::row {lindex $box 2}]]
set row_top [tcl::mathfunc::max {*}[lmap box $clock_trunk::row {lindex $box 3}]]
set channels {}
foreach left [lrange $clock_trunk::row 0 end-1] right [lrange $clock_trunk::row 1 end] {
  if {[lindex $right 0] - [lindex $left 2] > 4.0} {
    lappend channels [list [lindex $left 2] [lindex $right 0]]
  }
}
puts [format "Clock trunk: key-store row x %.1f to %.1f um, y %.1f to %.1f um, %d channels" \
  $row_left $row_right $row_bottom $row_top [llength $channels]]

# The channel whose centre lies nearest to x
proc clock_trunk::nearest_channel {channels x} {
  set best ""
  foreach channel $channels {
    set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}

# Sort the sinks of the clock port into regions
set clock_port_net [[$clock_trunk::block findBTerm clk] getNet]
set gates {}
set sinks {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    lappend gates $iterm
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $clock_trunk::units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $clock_trunk::units}]
  set name [$inst getName]
  if {[string match u_pass_through.stage_one* $name]} {
    set region north_edge
  } elseif {[string match u_pass_through.stage_two* $name]} {
    set region south
  } elseif {$y >= $row_top} {
    set region north
  } elseif {$x < $row_left} {
    set region west
  } elseif {$y < $row_bottom} {
    set region south
  } else {
    set region channel_[expr {[llength $channels] - 1}]
    set index 0
    foreach channel $channels {
      if {$x < [lindex $channel 1] + 1.0} {
        set region channel_$index
        break
      }
      incr index
    }
  }
  dict lappend sinks $region [list $iterm $x $y]
}

# Split the north band by x and the west block by y, at the median sink
proc clock_trunk::split_region {sinks region axis low high} {
  set members [lsort -real -index $axis [dict get $sinks $region]]
  set half [expr {[llength $members] / 2}]
  dict unset sinks $region
  dict set sinks $low [lrange $members 0 [expr {$half - 1}]]
  dict set sinks $high [lrange $members $half end]
  return $sinks
}
set sinks [clock_trunk::split_region $sinks north 1 north_west north_east]
set sinks [clock_trunk::split_region $sinks west 2 west_lower west_upper]

# Tap points at the sinks' centroids, in their channel's centre for the channels
set ends {}
dict for {region members} $sinks {
  if {[llength $members] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  if {[string match channel_* $region]} {
    set channel [lindex $channels [string range $region 8 end]]
    set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
  }
  dict set ends $region [clock_trunk::clear_of_fences $x $y]
}
foreach iterm $gates {
  lassign [[$iterm getInst] getLocation] x y
  dict set ends gate_[[$iterm getInst] getName] [list [expr {$x / $clock_trunk::units}] [expr {$y / $clock_trunk::units}]]
}

# Branch paths from the centre, above the middle of the row. A branch to a
# point under the row goes down the nearest channel, since no buffer can stand
# over a macro.
set centre [list [expr {($row_left + $row_right) / 2.0}] [expr {$row_top + 3.0}]]
lassign $centre centre_x centre_y
set paths {}
dict for {region end} $ends {
  lassign $end x y
  set over_row [expr {$x > $row_left && $y < $row_top}]
  set in_channel 0
  foreach channel $channels {
    if {$x > [lindex $channel 0] && $x < [lindex $channel 1]} {
      set in_channel 1
    }
  }
  if {$over_row && !$in_channel} {
    set down [clock_trunk::nearest_channel $channels $x]
    set path [list $centre [list $down $centre_y] [list $down $y] $end]
  } else {
    set path [list $centre [list $x $centre_y] $end]
  }
  dict set paths $region $path
}

# Root path from the port to the centre
set port_box [[$clock_trunk::block findBTerm clk] getBBox]
set core_box [$clock_trunk::block getCoreArea]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $clock_trunk::units}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $clock_trunk::units}]
set port_x [expr {min(max($port_x, [$core_box xMin] / $clock_trunk::units + 3.0), [$core_box xMax] / $clock_trunk::units - 3.0)}]
set port_y [expr {min(max($port_y, [$core_box yMin] / $clock_trunk::units + 3.0), [$core_box yMax] / $clock_trunk::units - 3.0)}]
set root_path [list [list $port_x $port_y] [list $centre_x $port_y] $centre]
set root_stages [expr {max(1, int(ceil([clock_trunk::path_length $root_path] / $clock_trunk::step)))}]

# Take every sink off the port's net
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
}

# Build the root path and the centre buffer
set trunk_net [clock_trunk::chain root $root_path $root_stages $clock_port_net]
set centre_net [clock_trunk::add_buffer centre $centre $trunk_net]

# Build the branches and the taps. Each branch gets the fewest buffers that
# keep its wires short, and the early ones are padded once the trees stand.
set tap_nets {}
set gated_nets {}
dict for {region path} $paths {
  set stages [expr {max(1, int(ceil([clock_trunk::path_length $path] / $clock_trunk::step)))}]
  set branch_net [clock_trunk::chain $region $path $stages $centre_net]
  if {[string match gate_* $region]} {
    set iterm [lindex $gates [lsearch -exact [lmap gate $gates {[$gate getInst] getName}] [string range $region 5 end]]]
    $iterm connect $branch_net
    lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    set count 1
  } else {
    set tap_net [clock_trunk::add_buffer tap_$region [lindex $path end] $branch_net clk_tap_$region]
    foreach member [dict get $sinks $region] {
      [lindex $member 0] connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    set count [llength [dict get $sinks $region]]
  }
  lassign [lindex $path end] x y
  puts [format "Clock trunk: %-40s %5d sinks, tap at (%.1f, %.1f) um, %.1f um from the centre, %d buffers" \
    $region $count $x $y [clock_trunk::path_length $path] $stages]
}
puts [format "Clock trunk: %d buffers, %d of them from the port to the centre, %d branches" \
  $clock_trunk::buffers [expr {$root_stages + 1}] [dict size $paths]]

# Route the trunk at double spacing. Its branches to the south band run
# through the key-store channels, and on the routed layout of run r16 the
# channel and south-band registers came about 20 ps later against the mean
# than the placement estimate of the same layout had them. Double width is
# not used: every layer from M2 up is rect-only, and in release run r31 the
# wide trunk wires left 161 of 165 router markers after five passes (rect-only
# and spacing, along the key-store row's north edge).
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net [$clock_trunk::block getNets] {
  if {[string match clknet_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Hand the taps, the gated nets and the other clocks to the tree builder
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$clock_trunk::block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      error "Clock trunk: the source [get_full_name $source] of [get_name $clock] is no port"
    }
    if {[$port getNet] ne $clock_port_net} {
      lappend other_nets [[$port getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [concat $tap_nets $gated_nets $other_nets]]
puts "Clock trunk: tree builder on [llength $tap_nets] taps, gated nets $gated_nets, other clocks $other_nets"
