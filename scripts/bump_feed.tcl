# Bump feed for the drop analysis

# Give the top metals the resistance that sign-off reads (ohm per square, and
# per cut for V9). The platform leaves them at zero, and the flow's
# flow/final_layer_rc.tcl gives M8 0.336 and M9 0.356 from the extraction
# rules, which is lower than sign-off's 0.401.
proc set_top_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer_name ohms} {M8 0.401 M9 0.401 V8 6.3 V9 6.3} {
    [$tech findLayer $layer_name] setResistance $ohms
  }
  foreach layer_name {M5 M6 M7 M8 M9} {
    puts [format "bump_feed: %s %.3f ohm per square" $layer_name [[$tech findLayer $layer_name] getResistance]]
  }
}

# Read the M9 source points of each net from a bump map
proc read_bump_points {file_name} {
  if {![file exists $file_name]} {
    error "bump_feed: no bump map $file_name"
  }
  set points {VDD {} VSS {}}
  set net_name ""
  set stream [open $file_name]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s*\["M9", ([\d.]+), ([\d.]+)\],?\s*$} $line -> x y]} {
      if {$net_name eq ""} {
        close $stream
        error "bump_feed: source point before any net in $file_name: $line"
      }
      dict lappend points $net_name [list $x $y]
    } elseif {[regexp {^\s*\[\"} $line]} {
      close $stream
      error "bump_feed: unreadable source line in $file_name: $line"
    }
  }
  close $stream
  foreach net_name {VDD VSS} {
    if {[llength [dict get $points $net_name]] == 0} {
      error "bump_feed: $file_name has no source point for $net_name"
    }
  }
  return $points
}

# Turn a net's pins into wires and feed it at 1.6 um squares on M9 only
proc feed_at_bumps {net_name points} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    error "bump_feed: net $net_name has no port"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach point $points {
    lassign $point x y
    odb::dbBox_create $bpin [$tech findLayer M9] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
      [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
  }
  $bpin setPlacementStatus FIRM
  puts "bump_feed: $net_name fed at [llength $points] points on M9"
}

# Write a net's resistor network for scripts/ir_layers.py.
# write_pg_spice of this OpenROAD stops with map::at once it reaches the
# sinks, after the whole resistor network is written, so the file is kept
# when its sinks header is there and refused otherwise.
proc write_supply_network {net_name file_name} {
  file delete $file_name
  if {[catch {write_pg_spice -net $net_name -corner slow $file_name} message]} {
    puts "bump_feed: write_pg_spice stopped: $message"
  }
  if {![file exists $file_name] || [catch {exec grep -q {^\* Sinks} $file_name}]} {
    error "bump_feed: $file_name holds no complete resistor network of $net_name"
  }
  puts "bump_feed: wrote the resistor network of $net_name to $file_name"
}
