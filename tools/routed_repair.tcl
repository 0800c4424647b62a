# Timing repair on the routed layout

set tools_dir [file dirname [file normalize [info script]]]

# A level's own edit of the detailed routes, before the repair
if {[info exists ::env(LEVEL_ROUTE_EDIT)] && $::env(LEVEL_ROUTE_EDIT) ne ""} {
  source $::env(LEVEL_ROUTE_EDIT)
}

# Read the constraints again on extracted wires
# Port budgets count from the mean register arrival, which the routed tree
# moves (229 ps at SS, against 238 ps estimated before routing).
# Timing sees the extraction only through a SPEF, read for each corner.
source $::env(PROJECT_FLOW_SCRIPTS)/dont_use.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, route and extract again
set setup_margin 0
if {[info exists ::env(LEVEL_SETUP_MARGIN)] && $::env(LEVEL_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(LEVEL_SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(LEVEL_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Balance setup and hold on the port paths that the level lists
if {[info exists ::env(LEVEL_BALANCE_ENDS)] && $::env(LEVEL_BALANCE_ENDS) ne ""} {
  set spef $::env(RESULTS_DIR)/5_2_route_balance.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  source [file join $tools_dir port_balance.tcl]
  balance::run $::env(LEVEL_BALANCE_ENDS) $::env(RCX_RULES) $spef
}

# End the level's own edit of the routes, if it asks to
if {[info procs ::route_edit_end] ne ""} {
  ::route_edit_end
}

# Report on the final extraction
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
