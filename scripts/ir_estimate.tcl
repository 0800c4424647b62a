# Static IR estimate of the cluster top

# Check the inputs
foreach name {IR_SOURCES IR_TILE_POWER_MW IR_LIMIT_PCT IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir_estimate: FAIL, set $name"
    exit 1
  }
}
file mkdir $::env(IR_OUT)
set supply_volts 0.7

# Read the placed top and its power-virus power
set ::env(POWER_OUT) $::env(IR_OUT)/top_power.txt
source [file join [file dirname [info script]] virus_power.tcl]
set top_power [expr {$virus_power_mw * 1e-3}]

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the analysis (PSM-0021);
# 0.01 kohm/um at the least width is 0.4 ohm a square, as in sign-off.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# Give each tile its own power
set tile_power [expr {$::env(IR_TILE_POWER_MW) * 1e-3}]
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "vmul_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
    incr tiles
  }
}
if {$tiles != 8} {
  puts "ir_estimate: FAIL, found $tiles tiles"
  exit 1
}
set total_mw [expr {($top_power + 8 * $tile_power) * 1e3}]
puts [format "ir_estimate: tiles %.2f mW each, cluster %.1f mW" $::env(IR_TILE_POWER_MW) $total_mw]

# Write the bump sources
# The feed points are sign-off's [power] sources, read back from their file.
set sources [open $::env(IR_SOURCES)]
set net ""
set count [dict create VDD 0 VSS 0]
foreach line [split [read $sources] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    set vsrc($net) [open $::env(IR_OUT)/$net.vsrc w]
  } elseif {[regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    puts $vsrc($net) "$x, $y, 1.0, [expr {$net eq "VDD" ? $supply_volts : 0.0}]"
    dict incr count $net
  }
}
close $sources
foreach net {VDD VSS} {
  if {![info exists vsrc($net)] || [dict get $count $net] == 0} {
    puts "ir_estimate: FAIL, no $net sources in $::env(IR_SOURCES)"
    exit 1
  }
  close $vsrc($net)
}
puts "ir_estimate: [dict get $count VDD] VDD and [dict get $count VSS] VSS bump feed points"

# Solve each supply
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct 0.0
set summary [open $::env(IR_OUT)/summary.txt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv -error_file $::env(IR_OUT)/$net.errors.txt

  # Find the worst pin
  set csv [open $::env(IR_OUT)/$net.voltage.csv]
  set worst 0.0
  set where ""
  set pins 0
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
    incr pins
  }
  close $csv
  if {$pins == 0} {
    puts "ir_estimate: FAIL, no pin voltages for $net"
    exit 1
  }
  set pct [expr {100.0 * $worst / $supply_volts}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  set line [format "ir_estimate: %s worst drop %.2f mV (%.2f%%) over %d pins, at %s" $net [expr {$worst * 1e3}] $pct $pins $where]
  puts $line
  puts $summary $line
}
close $summary

# Hold the drop to the top's share
if {$worst_pct > $::env(IR_LIMIT_PCT)} {
  puts [format "ir_estimate: FAIL, %.2f%% is over the top's %.2f%%" $worst_pct $::env(IR_LIMIT_PCT)]
  exit 1
}
puts [format "ir_estimate: PASS, %.2f%% within the top's %.2f%%" $worst_pct $::env(IR_LIMIT_PCT)]
