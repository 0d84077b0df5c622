# Supply network of a database for the layer breakdown

# Load the design and feed both nets at the bump points
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_DESIGN).odb $::env(IR_DESIGN).sdc
source [file join [file dirname [info script]] bump_feed.tcl]
set_top_resistance
set points [read_bump_points $::env(IR_BUMPS)]
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(IR_OUT)

# Write each net's resistor network with its source points
foreach net_name {VDD VSS} {
  feed_at_bumps $net_name [dict get $points $net_name]
  write_supply_network $net_name [file join $::env(IR_OUT) $net_name.sp]
}
