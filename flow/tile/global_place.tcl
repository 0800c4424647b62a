# Tile hook after global placement

# Stitch the chains
source $::env(PROJECT_FLOW_SCRIPTS)/scan_stitch.tcl

# Add the spare cells after the stitch, so that no chain takes them
source $::env(PROJECT_FLOW_SCRIPTS)/spares.tcl
