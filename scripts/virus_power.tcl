# Power-virus power of a placed level

# Check the inputs
foreach name {POWER_DB POWER_SDC POWER_TOGGLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "virus_power: FAIL, set $name"
    exit 1
  }
}

# Read the typical corner and the placed level
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}
if {[info exists ::env(POWER_BLOCK_LIBS)]} {
  foreach view $::env(POWER_BLOCK_LIBS) {
    read_liberty $view
  }
}
read_db $::env(POWER_DB)
set ::env(SDC_MODE) func
read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
puts "virus_power: read [llength [get_cells *]] instances from $::env(POWER_DB)"

# Set power-virus activity
# Every net switches in half of the cycles and the operand ports in every
# cycle, as the workload's alternating operands change every Booth
# digit's select; ports held high or low (valid, resets, the op word,
# APB, scan) do not switch. Glitches are not counted. The timer's own
# propagation from the ports adds up the switching of every input of an
# XOR tree, which put a tile at four times its reasonable power.
set_power_activity -global -activity 0.5
set_power_activity -input_ports [get_ports $::env(POWER_TOGGLE)] -activity 1.0
foreach {variable duty} {POWER_HIGH 1 POWER_LOW 0} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set_power_activity -input_ports [get_ports $::env($variable)] -activity 0 -duty $duty
  }
}

# Report the power
set report_dir [file dirname [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "."}]]
report_power > $report_dir/power_[[ord::get_db_block] getName].rpt
set virus_power_mw [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
puts [format "virus_power: %s %.3f mW at power-virus activity, TT 0.7 V" [[ord::get_db_block] getName] $virus_power_mw]
if {[info exists ::env(POWER_OUT)]} {
  set channel [open $::env(POWER_OUT) w]
  puts $channel [format "%.3f" $virus_power_mw]
  close $channel
}
