# Slack of the pins that a metal-only change rewires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(METAL_SPEF)
}

# Time the mode that SDC_MODE names, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set mode $::env(SDC_MODE)

# Take the pins of the edit list that exist in this database
# Spare cells had no connection before the change, so the released
# database is timed at its functional pins only. A register's data or
# scan input ends its paths, and any other input is timed through.
set pins {}
set fh [open $::env(METAL_EDITS)]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {[lindex $line 0] ne "connect"} continue
  set name [lindex $line 1]
  if {[string match spare_* $name] && $::env(FLOW_VARIANT) eq "base"} continue
  if {[get_property [get_pins $name] direction] ne "input"} continue
  lappend pins $name
}
close $fh
if {![llength $pins]} {
  error "metal: no timed pin in $::env(METAL_EDITS)"
}

# Report setup and hold at both corners
foreach name [lsort -unique $pins] {
  set pin [get_pins $name]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set register [expr {[regexp {^(SDF|DFF|DH|DLL|ICG)} $master] ? "to" : "through"}]
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach check {max min} {
      set path [lindex [find_timing_paths -$register $pin -path_delay $check -corner $corner] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts [format "metal: %s %s %s at %s, setup %s ps, hold %s ps" $::env(FLOW_VARIANT) $mode $name $corner {*}$slacks]
  }
}
