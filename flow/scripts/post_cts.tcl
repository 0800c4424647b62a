# Repair after the clock tree

# Hold the spare flops and clock gates
# The tree builder must hang their clock pins, so they are held only now.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# the constraints can find only once the tree exists. The stock flow keeps
# the ideal budgets, and its repair then chases the whole tree latency on
# every port.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Repair setup, then hold
source $::env(PROJECT_FLOW_SCRIPTS)/dont_use.tcl
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
