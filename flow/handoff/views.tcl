# Hand-off views of the routed database

set odb_file $::env(HANDOFF_ODB)
set out_dir $::env(HANDOFF_DIR)
set spef_file $::env(HANDOFF_SPEF)
set design $::env(DESIGN_NAME)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

if {![file exists $odb_file]} {
  fail "no routed database $odb_file"
}
puts "handoff: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "the database holds [$block getName], not $design"
}

# Extract with the kit's rules, which have one corner
puts "handoff: extracting parasitics with [file tail $::env(RCX_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file

# List the masters without signal pins: taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: [llength $physical] masters without signal pins are left out of the plain netlist"

# Write both netlists
write_verilog -remove_cells $physical $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

# Write the abstract
puts "handoff: writing the LEF abstract"
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

puts "handoff: views written to $out_dir"
