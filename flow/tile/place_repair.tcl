# Setup repair after placement

# Bar the level's cells
# The stock detailed placement step sets none, and the repair below
# would otherwise reach for the cells that the platform bars.
source $::env(PROJECT_FLOW_SCRIPTS)/dont_use.tcl

# Repair setup on the placed design
# Hold waits for the clock tree, as ideal clocks would only pad paths
# that the tree will skew anyway.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Legalize and report
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
