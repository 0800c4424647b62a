# Repair after the top's clock tree

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree does.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
source $::env(PROJECT_FLOW_SCRIPTS)/dont_use.tcl

# Report the tree's arrivals with the tiles' own insertion delay
foreach corner [sta::corners] {
  report_clock_latency -clocks clk -scenes [$corner name] -include_internal_latency
}

# Repair setup
repair_timing -setup -repair_tns 100

# Repair hold at both corners and count the buffers it adds
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "clock: $hold_buffers hold buffers"
set channel [open $::env(REPORTS_DIR)/hold_buffers.txt w]
puts $channel $hold_buffers
close $channel

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner [sta::corners] {
  puts [format "clock: %s setup %.1f ps, hold %.1f ps" [$corner name] \
    [worst_slack -scene [$corner name] -max] [worst_slack -scene [$corner name] -min]]
}
report_tns
