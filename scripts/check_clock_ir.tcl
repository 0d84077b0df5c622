# Clock-tree IR drop check

# Every clock-tree cell must stay within 2% of the supply at 1.2 times the
# virus power. Static drop scales with current, so the limit at the virus
# power that the voltage files were solved for is 2% / 1.2.
set limit_pct [expr {2.0 / 1.2}]
set supply $::env(CLOCK_IR_SUPPLY)
set ir_dir $::env(CLOCK_IR_DIR)
set clock_ports {clk axi_aclk jtag_tck}

proc fail {message} {
  puts "CHECK-CLOCK-IR FAIL: $message"
  exit 1
}

# Read the design
if {[info exists ::env(CLOCK_IR_DEF)]} {
  foreach lef $::env(CLOCK_IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_IR_DEF)
  set design $::env(CLOCK_IR_DEF)
} else {
  if {![file exists $::env(CLOCK_IR_ODB)]} {
    fail "no database $::env(CLOCK_IR_ODB)"
  }
  read_db $::env(CLOCK_IR_ODB)
  set design $::env(CLOCK_IR_ODB)
}
set block [ord::get_db_block]
puts "check-clock-ir: design [file tail $design], voltage files in $ir_dir"

# Collect buffers, inverters and clock gates from each clock port to the sinks
set tree {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  set nets [list [$bterm getNet]]
  set count 0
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
      dict set tree [$inst getName] [list $inst $port]
      incr count
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  puts "check-clock-ir: $port drives $count buffers, inverters and clock gates"
}
if {[dict size $tree] == 0} {
  fail "no clock-tree cell found"
}

# Find the supply rails
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set rails [$net getName] [$net getSigType]
  }
}
if {[dict size $rails] == 0} {
  fail "no supply net in the design"
}

# Judge each rail from its voltage file
set failures 0
set figures {}
dict for {rail type} $rails {
  set file_name [file join $ir_dir $rail.voltage.csv]
  if {![file exists $file_name]} {
    fail "no voltage file $file_name"
  }
  set stream [open $file_name]
  set header [split [string trim [gets $stream]] ,]
  set instance_column [lsearch -exact $header Instance]
  set voltage_column [lsearch -exact $header Voltage]
  if {$instance_column < 0 || $voltage_column < 0} {
    close $stream
    fail "$file_name has no Instance and Voltage columns (header: [join $header ,])"
  }

  # Keep the worst drop of each clock-tree cell over its pins
  set worst {}
  set rows 0
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields $instance_column]]
    set voltage [lindex $fields $voltage_column]
    if {![string is double -strict $voltage]} {
      close $stream
      fail "$file_name has an unreadable voltage in: $line"
    }
    incr rows
    if {$name eq ""} {
      continue
    }
    set drop [expr {$type eq "POWER" ? $supply - $voltage : $voltage}]
    if {![dict exists $worst $name] || $drop > [dict get $worst $name]} {
      dict set worst $name $drop
    }
  }
  close $stream
  puts "check-clock-ir: $rail: read $rows rows"

  # Every clock-tree cell must appear in the file
  set missing {}
  set highest -1.0
  set highest_name ""
  set over 0
  dict for {name entry} $tree {
    set key [string map {\\ {}} $name]
    if {![dict exists $worst $key]} {
      lappend missing $name
      continue
    }
    set drop [dict get $worst $key]
    set share [expr {100.0 * $drop / $supply}]
    if {$share > $limit_pct} {
      incr over
      if {$over <= 5} {
        lassign $entry inst port
        puts [format "check-clock-ir: %s: %s (%s on %s) drops %.2f mV, %.3f%%" $rail $name [[$inst getMaster] getName] $port [expr {1000 * $drop}] $share]
      }
    }
    if {$drop > $highest} {
      set highest $drop
      set highest_name $name
    }
  }
  if {[llength $missing] > 0} {
    fail "$rail: [llength $missing] clock-tree cells have no voltage in $file_name, such as [lindex $missing 0]"
  }
  set share [expr {100.0 * $highest / $supply}]
  puts [format "check-clock-ir: %s: worst %s at %.2f mV, %.3f%% of %.2f V, %d of %d cells over the limit" \
    $rail $highest_name [expr {1000 * $highest}] $share $supply $over [dict size $tree]]
  lappend figures [format "%s %.3f%%" $rail $share]
  if {$over > 0} {
    incr failures
  }
}

# Report the figure
set summary [format "%d clock-tree cells, worst drop %s (limit %.2f%%)" [dict size $tree] [join $figures ", "] $limit_pct]
if {$failures > 0} {
  fail $summary
}
puts "CHECK-CLOCK-IR PASS: $summary"
