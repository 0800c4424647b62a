# Abstract and timing views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set name [$block getName]
set dir $::env(VIEWS_DIR)
file mkdir $dir

# Write the abstract once
# The reserved M6 bands are routing obstructions of the block, so they
# reach the abstract as OBS and the top routes nothing there.
if {$::env(VIEWS_LEF)} {
  write_abstract_lef $dir/$name.lef
  set obstructions 0
  set channel [open $dir/$name.lef]
  set in_obs 0
  while {[gets $channel line] >= 0} {
    if {[string match "*OBS*" $line]} { set in_obs 1 }
    if {$in_obs && [string match "*LAYER M6*" $line]} { incr obstructions }
  }
  close $channel
  if {!$obstructions} {
    error "views: $name.lef holds no M6 obstruction"
  }
  puts "views: wrote $dir/$name.lef"
}

# Write this corner's timing view
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ${name}_$corner -cell_name $name $dir/${name}_$corner.lib
puts "views: wrote $dir/${name}_$corner.lib"
