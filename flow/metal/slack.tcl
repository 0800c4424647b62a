# Slack of the pins that a metal-only change rewires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(METAL_SPEF)
}

# Take the functional pins of the edit list
# Spare cells had no timing before the change, so only the other cells'
# pins are compared.
set pins {}
set fh [open $::env(METAL_EDITS)]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {[lindex $line 0] eq "connect" && ![string match spare_* [lindex $line 1]]} {
    lappend pins [lindex $line 1]
  }
}
close $fh
if {![llength $pins]} {
  error "metal: no functional pin in $::env(METAL_EDITS)"
}

# Report setup and hold at both corners
foreach name $pins {
  set pin [get_pins $name]
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
    puts [format "metal: %s %s at %s, setup %.1f ps, hold %.1f ps" $::env(FLOW_VARIANT) $name $corner $setup $hold]
  }
}
