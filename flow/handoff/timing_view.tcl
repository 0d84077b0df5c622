# Hand-off timing view of one corner and mode

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set odb_file $::env(HANDOFF_ODB)
set spef_file $::env(HANDOFF_SPEF)
set sdc_file $::env(HANDOFF_SDC)
set lib_out $::env(HANDOFF_LIB_OUT)
set sdc_out $::env(HANDOFF_SDC_OUT)
set design $::env(DESIGN_NAME)

proc fail {message} {
  puts "HANDOFF FAIL: $::corner $::mode: $message"
  exit 1
}

# Only this corner's Liberty is loaded. With several corners in one session the
# fast model took the slow clock-to-output, which hides hold misses at the top.
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  fail "no Liberty list for this corner"
}
foreach input [list $odb_file $spef_file $sdc_file] {
  if {![file exists $input]} {
    fail "no file $input"
  }
}

# Read the corner's cells and the macros' single view
suppress_message STA 1212
set libs [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)]
puts "handoff: $corner $mode: reading [llength $libs] Liberty files"
foreach lib $libs {
  read_liberty $lib
}

puts "handoff: $corner $mode: reading $odb_file"
read_db $odb_file

# Refuse a cell with signal pins but no timing view
set blank {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $blank} continue
  if {[sta::find_liberty_cell $name] ni {"" NULL}} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend blank $name
      break
    }
  }
}
if {[llength $blank]} {
  fail "no Liberty cell for [join $blank {, }]"
}

# Parasitics before the constraints, whose port budgets measure the tree
puts "handoff: $corner $mode: reading $spef_file"
read_spef $spef_file

set ::clock_tree_built 1
puts "handoff: $corner $mode: reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$sdc_out ne ""} {
  write_sdc -no_timestamp $sdc_out
  puts "handoff: $corner $mode: constraints as read written to $sdc_out"
}

if {$lib_out ne ""} {
  write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $lib_out
  puts "handoff: $corner $mode: timing model written to $lib_out"
}
