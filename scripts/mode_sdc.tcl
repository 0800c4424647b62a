# Constraints of one mode for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MODE_SDC_ODB)
set block [ord::get_db_block]
set mode $::env(SDC_MODE)
puts "mode_sdc: [$block getName] in $mode from $::env(MODE_SDC_ODB)"

# Read the extracted wires and the built tree
# The port budgets count from the register whose clock arrival lies
# nearest the mean, which the constraints pick on this tree and these
# parasitics, and which the written file then names as a pin.
read_spef $::env(MODE_SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the mode's constraints as plain commands
set out $::env(MODE_SDC_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 3 $out

# Check that the file stands alone
set channel [open $out]
set text [read $channel]
close $channel
foreach word {SDC_MODE ::env /opt/signoff at_mean_arrival} {
  if {[string first $word $text] >= 0} {
    error "mode_sdc: $out still names $word"
  }
}
set clocks [regexp -all -line {^create_clock } $text]
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {$clocks == 0 || $delays == 0} {
  error "mode_sdc: $out has $clocks clocks and $delays port delays"
}
puts "mode_sdc: wrote $out, $clocks clocks and $delays port delays"
