# Power-grid trial on a placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(FLOW_DIR) .. scripts bump_feed.tcl]
source [file join $::env(FLOW_DIR) replace_grid.tcl]
set_top_resistance
set block [ord::get_db_block]
set name $::env(GRID_NAME)
set out_dir [file join $::env(RESULTS_DIR) grid_$name]
file mkdir $out_dir

proc fail {message} {
  puts "grid_trial: FAIL, $message"
  exit 1
}

# Read the grid script, the flow's own unless GRID_PDN names another
if {[info exists ::env(GRID_PDN)]} {
  set source_grid $::env(GRID_PDN)
} else {
  set source_grid [file join $::env(FLOW_DIR) pdn.tcl]
}
if {![file exists $source_grid]} {
  fail "no grid script $source_grid"
}
set stream [open $source_grid]
set grid [read $stream]
close $stream
puts "grid_trial: $name starts from $source_grid"

# Apply each strap setting that is given. Every pattern must match exactly
# once, or the trial would run on straps other than the ones it names.
set edits {
  GRID_PAIRS {set strap_pitch \[expr \{\$bump_pitch / [0-9.]+\}\]} {set strap_pitch [expr {$bump_pitch / VALUE}]}
  GRID_M89 {set strap_width [0-9.]+\n} "set strap_width VALUE\n"
  GRID_M6 {-grid core_grid -layer M6 -width [0-9.]+ } {-grid core_grid -layer M6 -width VALUE }
  GRID_M7 {-grid core_grid -layer M7 -width [0-9.]+ } {-grid core_grid -layer M7 -width VALUE }
  GRID_MACRO_M5 {-grid macro_grid -layer M5 -width [0-9.]+ } {-grid macro_grid -layer M5 -width VALUE }
}
foreach {setting pattern replacement} $edits {
  if {![info exists ::env($setting)]} {
    continue
  }
  set value $::env($setting)
  if {![string is double -strict $value]} {
    fail "$setting is '$value', not a number"
  }
  set matches [regsub -all -- $pattern $grid [string map [list VALUE $value] $replacement] grid]
  if {$matches != 1} {
    fail "$setting: [file tail $source_grid] has $matches lines matching '$pattern', not one"
  }
  puts "grid_trial: $setting $value"
}

# Set the core grid's M5 through the flow's settings, which the grid script must read
foreach {setting variable} {GRID_M5 PDN_M5_WIDTH GRID_M5_PITCH PDN_M5_PITCH} {
  if {![info exists ::env($setting)]} {
    continue
  }
  if {[string first "\$::env($variable)" $grid] < 0} {
    fail "$setting: [file tail $source_grid] does not read $variable"
  }
  set ::env($variable) $::env($setting)
  puts "grid_trial: $setting $::env($setting) (as $variable)"
}

# Build the trial's grid in place of the placed one
set trial_grid [file join $out_dir pdn.tcl]
set stream [open $trial_grid w]
puts -nonewline $stream $grid
close $stream
replace_grid $trial_grid

# State the straps that were built, by layer, net and width
proc report_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach layer_name {M5 M6 M7 M8 M9} {
    set vertical [expr {$layer_name in {M5 M7 M9}}]
    foreach net_name {VDD VSS} {
      set centres {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {$vertical} {
            set width [expr {([$sbox xMax] - [$sbox xMin]) / double($dbu)}]
            set centre [expr {([$sbox xMax] + [$sbox xMin]) / 2.0 / $dbu}]
          } else {
            set width [expr {([$sbox yMax] - [$sbox yMin]) / double($dbu)}]
            set centre [expr {([$sbox yMax] + [$sbox yMin]) / 2.0 / $dbu}]
          }
          dict lappend centres [format %.3f $width] [format %.3f $centre]
        }
      }
      if {[dict size $centres] == 0} {
        fail "no $net_name strap on $layer_name"
      }
      dict for {width positions} $centres {
        set positions [lsort -real -unique $positions]
        set spacings {}
        foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
          dict incr spacings [format %.3f [expr {$second - $first}]]
        }
        set usual "-"
        if {[dict size $spacings] > 0} {
          set usual [lindex [lsort -stride 2 -index 1 -integer -decreasing $spacings] 0]
        }
        puts [format "grid_trial: %s %s: %d straps of %s um from %s to %s um, most often %s um apart" \
          $layer_name $net_name [llength $positions] $width [lindex $positions 0] [lindex $positions end] $usual]
      }
    }
  }
}
report_straps

# Take the bump points from GRID_BUMPS, or run the bump map on this grid
if {[info exists ::env(GRID_BUMPS)]} {
  set bumps $::env(GRID_BUMPS)
} else {
  if {[info exists ::env(GRID_BUMP_SCRIPT)]} {
    set bump_script $::env(GRID_BUMP_SCRIPT)
  } else {
    set bump_script [file join $::env(FLOW_DIR) .. scripts bump_map.tcl]
  }
  set ::env(BUMP_ODB) [file join $out_dir grid.odb]
  set ::env(BUMP_TOML) [file join $out_dir bumps.toml]
  write_db $::env(BUMP_ODB)
  puts "grid_trial: running [file normalize $bump_script] on the trial grid"
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $bump_script 2>@1} output]} {
    puts $output
    fail "the bump map stopped on the trial grid"
  }
  puts $output
  set bumps $::env(BUMP_TOML)
}
puts "grid_trial: bump points from $bumps"
set points [read_bump_points $bumps]

# Collect the clock gates, which stand for the clock tree on a placed database
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set clock_gates [string map {\\ {}} [$inst getName]] 1
  }
}
if {[dict size $clock_gates] == 0} {
  fail "no clock gate in the design"
}
set register_file u_free_list.u_bitmap.u_ram

# Give the worst, average, register-file and worst clock-gate drop of a net
proc summarize {net_name voltage_file supply} {
  global clock_gates register_file name
  if {![file exists $voltage_file]} {
    fail "no voltage file $voltage_file"
  }
  set stream [open $voltage_file]
  set header [gets $stream]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    fail "$voltage_file has the header '$header'"
  }
  set rows 0
  set sum 0.0
  set worst {-1 ""}
  set gate {-1 ""}
  set macro -1
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      close $stream
      fail "$voltage_file has an unreadable line: $line"
    }
    set instance [string map {\\ {}} [lindex $fields 0]]
    set drop [expr {abs($supply - $volts)}]
    incr rows
    set sum [expr {$sum + $drop}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance]
    }
    if {[dict exists $clock_gates $instance] && $drop > [lindex $gate 0]} {
      set gate [list $drop $instance]
    }
    if {$instance eq $register_file && $drop > $macro} {
      set macro $drop
    }
  }
  close $stream
  if {$rows == 0 || $macro < 0 || [lindex $gate 0] < 0} {
    fail "$voltage_file lacks pins, the register file or the clock gates"
  }
  puts [format "grid_trial: %s %s: worst %.2f mV (%.2f%%) at %s, average %.2f mV, register file %.2f mV, worst clock gate %.2f mV at %s, %d pins" \
    $name $net_name [expr {1000 * [lindex $worst 0]}] [expr {100 * [lindex $worst 0] / 0.77}] [lindex $worst 1] \
    [expr {1000 * $sum / $rows}] [expr {1000 * $macro}] [expr {1000 * [lindex $gate 0]}] [lindex $gate 1] $rows]
}

# Solve each net with uniform activity at the slow corner and sign-off's 0.77 V
set_power_activity -global -activity 0.3
report_power -corner slow
set_pdnsim_net_voltage -net VDD -voltage 0.77
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {net_name supply} {VDD 0.77 VSS 0.0} {
  feed_at_bumps $net_name [dict get $points $net_name]
  set voltage_file [file join $out_dir $net_name.voltage.csv]
  if {[info exists ::env(GRID_SPICE)]} {
    analyze_power_grid -net $net_name -corner slow -voltage_file $voltage_file \
      -enable_em -em_outfile [file join $out_dir $net_name.current.csv]
    write_supply_network $net_name [file join $out_dir $net_name.sp]
  } else {
    analyze_power_grid -net $net_name -corner slow -voltage_file $voltage_file
  }
  summarize $net_name $voltage_file $supply
}
