# Setup repair at placement

# Start the SipHash stages on SLVT, so that the repair spends its moves on sizing
source $::env(FLOW_DIR)/siphash_vt.tcl

# Repair setup against placement parasitics, ahead of detailed placement. The
# iterations are bounded, because a path that is structurally too long is for
# the RTL to fix and would otherwise keep the repair busy for hours.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
