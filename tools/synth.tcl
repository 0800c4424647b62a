# Synthesis of one level

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
puts "synth: $top from [llength $rtl_files] files into $out_dir"

# Read the slow corner in three thresholds
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $libs
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set_thread_count $env(SYNTH_THREADS)

# Read the timing views of hardened blocks
foreach view [split [string trim $env(SYNTH_BLOCK_LIBS)]] {
  if {$view ne ""} {
    read_liberty $view
  }
}

# Bar cells without a scan twin or a use here
# Flip-flops are held to DFFHQN, whose twin SDFH is swapped in after the
# floorplan. DFFHQx4 has no twin, and the SDF cells are for the swap alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Keep registers as written
# Sign-off pairs registers by name against the RTL, and the scan chains
# need every flop that the RTL declares.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules that time better alone
if {$env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP_MODULES)
}

# Name the resets
if {$env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $env(SYNTH_RESETS)
}

# Read the design and its constraints
set blackboxes {}
foreach module [split [string trim $env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$rtl_files
set SDC_MODE $env(SYNTH_SDC_MODE)
read_sdc -read_dir /opt/signoff $sdc_file

# Build for the clock
synthesize -effort high -stages $out_dir/stages

# Write the netlist and the reference for equivalence
write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.found $out_dir/$top.ref.v
write_register_record -flat $out_dir/$top.registers.tsv

# Report size, timing and thresholds
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/ends.txt

# Count cells by threshold
set counts {LVT 0 RVT 0 SLVT 0 other 0}
foreach cell [get_cells *] {
  switch -glob [get_property $cell ref_name] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]
set summary [format "cells %d LVT %d RVT %d SLVT %d (%.1f%%)" $total \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $slvt_pct]
puts "synth: $summary"
set channel [open $out_dir/thresholds.txt w]
puts $channel $summary
close $channel

# Stop on too much SLVT
if {$slvt_pct > $env(SYNTH_SLVT_MAX_PCT)} {
  puts "synth: SLVT share $slvt_pct% is over $env(SYNTH_SLVT_MAX_PCT)%"
  exit 1
}
