# Repair after the top's clock tree

set block [ord::get_db_block]

# Report the mean arrival of each register group at each corner
# A register's arrival is taken midway between its early and late edge.
proc report_group_arrivals {label} {
  set groups {
    staging {u_stage.*}
    reduction {u_reduce.*}
    writeback {u_writeback.*}
  }
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set group other
    foreach {name pattern} $groups {
      if {[string match $pattern $inst]} {
        set group $name
        break
      }
    }
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      with_output_to_variable text {report_arrival -scene $scene_name -digits 2 $pin}
      if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
      dict lappend sums "$scene_name $group" [expr {($early + $late) / 2}]
      dict lappend sums "$scene_name all" [expr {($early + $late) / 2}]
    }
  }
  foreach scene [sta::scenes] {
    set line "clock: $label [$scene name] arrivals (ps)"
    foreach group {all staging reduction writeback other} {
      set times [dict get $sums "[$scene name] $group"]
      append line [format " %s %.1f" $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    puts $line
  }
}

# Hold the spare flops and clock gates
# The tree builder must hang their clock pins, so they are held only now.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree does.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_group_arrivals tree

# Clock the staging registers ahead of the mean
# The operand and issue ports' least input delay of 0 counts from the mean
# arrival, and the staging registers, over half of the top's registers,
# sit behind their lanes' clock gates. The tree puts them at the mean, so
# every port path into them needs the early and late spread of the whole
# tree as padding. Each staging gate's clock pin is therefore moved up the
# tree by TOP_STAGE_CLOCK_LEVELS buffers. Sign-off bounds every register
# on a port path to 5% of the period from the mean, at SS too, which
# limits the move.
set moved 0
set leaves {}
foreach inst [$block getInsts] {
  if {![string match u_stage.*u_icg [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $::env(TOP_STAGE_CLOCK_LEVELS)} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clock: [$inst getName] is only $level buffers below the root"
    }
    set net [[$driver findITerm A] getNet]
  }
  set leaf [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  lappend leaves [$leaf getName]
  incr moved
}
if {$moved != 9} {
  error "clock: moved $moved staging clock gates, expected 9"
}
puts "clock: $moved staging clock gates moved up the tree by $::env(TOP_STAGE_CLOCK_LEVELS) buffers"

# Remove the tree buffers that now drive nothing
# Nets are kept by name, since two gates can leave the same leaf net and
# a net is gone once its buffer is.
set removed 0
while {[llength $leaves]} {
  set net [$block findNet [lindex $leaves 0]]
  set leaves [lrange $leaves 1 end]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    lappend leaves [$input getName]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "clock: $removed tree buffers left without loads removed"

# Delay each tile's clock pin by one buffer
# Moving the staging registers ahead takes the same time from the hold of
# the tiles' out_res into the reduction and writeback registers, which the
# tiles' early clock pins then miss at global routing. A buffer before
# each tile's clock pin shares the margin between the paths into the
# tiles and those out of them.
if {$::env(TOP_TILE_CLOCK_BUFFER) ne ""} {
  set index 0
  foreach pin [get_pins g_lane*.u_tile/clk] {
    set buffer [insert_buffer -buffer_cell $::env(TOP_TILE_CLOCK_BUFFER) -load_pins [list $pin] \
      -buffer_name tile_clock_delay_$index -net_name tile_clock_delay_net_$index]
    if {[catch {$buffer setDoNotTouch 1}]} {
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    incr index
  }
  puts "clock: $index tile clock pins delayed by $::env(TOP_TILE_CLOCK_BUFFER)"
}

# Read the constraints again for the new mean
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
report_group_arrivals staging
source $::env(PROJECT_FLOW_SCRIPTS)/dont_use.tcl

# Order the top's chains along the tree's branches
source $::env(TOP_SCAN_ORDER_TCL)

# Report the tree's arrivals with the tiles' own insertion delay
foreach corner [sta::corners] {
  report_clock_latency -clocks clk -scenes [$corner name] -include_internal_latency
}

# Repair setup, with the margin in ps that the level keeps in hand
# The hold repair that follows and the port buffers that routing adds
# take setup from the issue port's paths into the scoreboard, which a
# repair to zero slack leaves with none to give.
repair_timing -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -repair_tns 100

# Repair hold at both corners and count the buffers it adds
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "clock: $hold_buffers hold buffers"
set channel [open $::env(REPORTS_DIR)/hold_buffers.txt w]
puts $channel $hold_buffers
close $channel

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner [sta::corners] {
  puts [format "clock: %s setup %.1f ps, hold %.1f ps" [$corner name] \
    [worst_slack -scene [$corner name] -max] [worst_slack -scene [$corner name] -min]]
}
report_tns
