# Global route without pin access

# Route the tree's database as the ORFS step does, less the pin access that
# only detailed routing needs. At 94,000 instances pin access alone ran longer
# than this trial could wait.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/trial_grt_post.tcl

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
