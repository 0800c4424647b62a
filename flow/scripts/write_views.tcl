# Abstract and timing views

source $::env(SCRIPTS_DIR)/util.tcl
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
  puts "views: wrote $dir/$name.lef"
}

# Check that the bands reached the abstract
if {$::env(VIEWS_LEF) && [info exists ::env(TILE_M6_RESERVED_SHARE)]} {
  set channel [open $dir/$name.lef]
  set text [read $channel]
  close $channel
  set obstructions [string range $text [string first "  OBS" $text] end]
  set m6 [lindex [regexp -inline {LAYER M6 ;([^L]*)} $obstructions] 1]
  set covered 0.0
  foreach {x0 y0 x1 y1} [regexp -all -inline {[-0-9.]+} [string map {RECT ""} $m6]] {
    set covered [expr {$covered + $y1 - $y0}]
  }
  set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
  if {$covered < $::env(TILE_M6_RESERVED_SHARE) * $height} {
    error [format "views: M6 obstructions cover %.1f of %.1f um in %s.lef" $covered $height $name]
  }
  puts [format "views: M6 obstructions cover %.1f of %.1f um" $covered $height]
}

# Write this corner's timing view
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ${name}_$corner -cell_name $name $dir/${name}_$corner.lib
puts "views: wrote $dir/${name}_$corner.lib"
