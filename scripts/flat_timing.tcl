# Flat timing of the cluster

# Check the inputs
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF_SLOW FLAT_TILE_SPEF_FAST FLAT_SDC FLAT_MODE FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL, set $name"
    exit 1
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF_SLOW FLAT_TILE_SPEF_FAST FLAT_SDC} {
  if {![file readable $::env($name)]} {
    puts "flat_timing: FAIL, no file $::env($name) ($name)"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
file mkdir $::env(FLAT_OUT)
set out [file join $::env(FLAT_OUT) $mode]

# Read the cells at the slow and fast corners
# The tiles' own Liberty is not read, so each tile links to its netlist.
define_corners slow fast
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner {slow fast} corner_tag {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*] 0]
    }
  }
}

# Link the top over the tiles' netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vmul_top
set tiles [lsort [lmap tile [get_cells g_lane*.u_tile] {get_full_name $tile}]]
if {[llength $tiles] != 8} {
  puts "flat_timing: FAIL, found [llength $tiles] tiles"
  exit 1
}
puts "flat_timing: linked vmul_top with [llength $tiles] tiles, [llength [get_cells -hierarchical *]] instances"

# Read each level's extracted parasitics, a tile's under its instance
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $::env(FLAT_TILE_SPEF_[string toupper $corner])
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\s*(.*?)\s*Found \d+ partially} $annotation -> count listed]} {
  puts "flat_timing: FAIL, the parasitic annotation report was not understood"
  exit 1
}

# Fail on a driver without parasitics that drives something
# Full-adder outputs that the netlist leaves open have no wire and no
# parasitics, and are passed by.
set missing {}
foreach name $listed {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    lappend missing $name
  }
}
puts "flat_timing: [llength $listed] drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing]} {
  puts "flat_timing: FAIL, no parasitics on [lrange $missing 0 9]"
  exit 1
}

# Read the top's constraints in this mode on the built tree
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of each check
# A worst slack below zero or without a path fails the check, as does a
# failing staging-to-tile path. Failures are named after the summary.
set summary {}
set ::failures {}
proc judge_slack {name slack} {
  if {$slack > 1e20} {
    lappend ::failures "$name: no path timed"
  } elseif {$slack < 0} {
    lappend ::failures [format "%s %.1f ps is below 0" $name $slack]
  }
}
foreach {check corner} {max slow min slow min fast} {
  set wns [worst_slack -scene $corner -$check]
  set tns [total_negative_slack -scene $corner -$check]
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  lappend summary [format "%s %s %s wns_ps %.1f tns_ps %.1f" $mode $label $corner $wns $tns]
  judge_slack "$mode $label $corner wns_ps" $wns
  report_checks -path_delay $check -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out.$label.$corner.paths.txt
  report_checks -path_delay $check -scenes $corner -group_path_count 100 -format end -digits 1 \
    > $out.$label.$corner.ends.txt
}

# Report the worst slack between registers alone
# In the flat netlist the constraints' mean clock arrival also counts the
# tiles' registers, so the port budgets count from a later edge than at
# the top, where the specification places them.
set registers [all_registers -cells]
foreach {check corner} {max slow min slow min fast} {
  set paths [find_timing_paths -path_delay $check -scenes $corner -from $registers -to $registers -group_path_count 1]
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  if {![llength $paths]} {
    puts "flat_timing: FAIL, no register-to-register path found for $label at $corner"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  lappend summary [format "%s %s %s register_to_register_wns_ps %.1f" $mode $label $corner $worst]
  judge_slack "$mode $label $corner register_to_register_wns_ps" $worst
}

# Report the staging registers into the tiles
# These paths set the hold cost of the top's tree: the staging registers
# and the tiles' input registers are clocked alike only if the tree
# allows for the tiles' own insertion delay.
set stage_from {}
foreach register [all_registers -cells] {
  if {[regexp {^u_(stage|scoreboard)\.} [get_full_name $register]]} {
    lappend stage_from $register
  }
}
set tile_inputs [get_pins [lmap tile $tiles {string cat $tile /in_*}]]
foreach {check corner} {max slow min slow min fast} {
  set paths [find_timing_paths -path_delay $check -scenes $corner -from $stage_from -through $tile_inputs \
    -group_path_count 4000 -endpoint_path_count 1]
  set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
  set failing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  if {![llength $slacks]} {
    puts "flat_timing: FAIL, no staging-to-tile paths found for $label at $corner"
    exit 1
  }
  lappend summary [format "%s stage_to_tile %s %s paths %d worst_ps %.1f failing %d" \
    $mode $label $corner [llength $slacks] [lindex $slacks 0] $failing]
  if {$failing > 0} {
    lappend ::failures "$mode stage_to_tile $label $corner failing $failing of [llength $slacks] paths"
  }
  report_checks -path_delay $check -scenes $corner -from $stage_from -through $tile_inputs \
    -format full_clock_expanded -digits 1 > $out.stage_to_tile.$label.$corner.txt
}

# Count the hold buffers of the top
# The top's repair names each buffer it adds for hold after that repair.
set hold_buffers [llength [get_cells -quiet hold*]]
lappend summary "$mode hold_buffers $hold_buffers"

# Write the summary
set channel [open $out.summary.txt w]
foreach line $summary {
  puts "flat_timing: $line"
  puts $channel $line
}
close $channel
puts "flat_timing: wrote $out.*"

# Fail on the figures
foreach failure $::failures {
  puts "flat_timing: FAIL, $failure"
}
if {[llength $::failures]} {
  exit 1
}
puts "flat_timing: PASS, $mode: every worst slack at or above 0 and no staging-to-tile path failing"
