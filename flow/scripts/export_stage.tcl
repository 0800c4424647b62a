# Stage export and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_ODB) $::env(EXPORT_SDC)
set routed [expr {[info exists ::env(EXPORT_ROUTED)] && $::env(EXPORT_ROUTED)}]
set base $::env(EXPORT_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Plant a fault for the checks' own test
# EXPORT_FAULT names one fault that the checks below must catch. Nothing
# is written over the stage's own results then.
set fault none
if {[info exists ::env(EXPORT_FAULT)]} {
  set fault $::env(EXPORT_FAULT)
}
switch $fault {
  none {}
  endpoint {}
  placement {
    set victim [lindex [get_cells -hierarchical *] 100]
    set inst [$block findInst [get_full_name $victim]]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1}] $y
  }
  supply {
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        $iterm disconnect
        break
      }
    }
  }
  constraint {}
  default {
    error "export: unknown fault $fault"
  }
}
if {$fault ne "none"} {
  set base $base.fault_$fault
  puts "export: planted fault $fault"
}

# Write the layout and its netlist
write_def $base.def
write_verilog -remove_cells [find_physical_only_masters] $base.v
puts "export: wrote $base.def and $base.v"

# Time on extracted wires once routed
# Extraction comes after the DEF, because it drops the router's patches
# from the database. Timing sees the wires only through the SPEF, which is
# read for each corner.
if {$routed} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $base.spef
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $base.spef
    }
  } else {
    read_spef $base.spef
  }
} else {
  estimate_parasitics -placement
}

# Check that every constraint names something
# The committed constraints are read again with each query counting the
# patterns that match no object.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
if {$fault eq "constraint"} {
  set_false_path -to [get_ports {no_such_port}]
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach entry $unmatched {
  lappend faults "constraint matches nothing: $entry"
}

# Check that every endpoint is constrained
if {$fault eq "endpoint"} {
  unset_output_delay -clock clk [get_ports {out_res[0]}]
}
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> count]} {
  lappend faults "$count unconstrained endpoints"
  puts $setup_text
}

# Check that the placement is legal
if {[catch {check_placement -verbose -report_file_name $base.placement.txt} message]} {
  lappend faults "placement: $message"
}

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins on no net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $base.$net_name.grid.txt} message]} {
    lappend faults "grid $net_name: $message"
  }
}

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $base.paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $base.ends.txt

# Count cells, area and thresholds
set counts {LVT 0 RVT 0 SLVT 0}
set cell_area 0
set tap_area 0
set cells 0
set physical [find_physical_only_masters]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getName] in $physical || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  lappend faults [format "SLVT is %.1f%% of cells" $slvt_pct]
}

# Write the summary
set lines [list \
  "stage $::env(EXPORT_ODB)" \
  "cells $cells" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area) / $core_area}]] \
  [format "setup_wns_ps %.1f" [worst_slack -max]] \
  [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" [worst_slack -min]] \
  [format "lvt_rvt_slvt %d %d %d (SLVT %.1f%%)" [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_pct] \
  "faults [llength $faults]"]
set channel [open $base.summary w]
puts $channel [join [concat $lines $faults] \n]
close $channel
puts [join $lines \n]

# Fail on any fault
if {[llength $faults]} {
  puts "export: [llength $faults] faults"
  foreach fault $faults { puts "  $fault" }
  exit 1
}
