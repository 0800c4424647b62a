# Top hook after global placement

# Stitch the chains and pass the tiles' chains to their ports
source [file join [file dirname [info script]] scan.tcl]

# Add the spare cells after the stitch, so that no chain takes them
source $::env(PROJECT_FLOW_SCRIPTS)/spares.tcl
