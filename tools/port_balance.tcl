# Balance setup and hold on port paths of the routed layout
#
# A port path's setup and hold slack at one corner add up to a window
# that the port budgets, the clock tree's spread and the register's
# setup and hold times fix; the cells on the path only decide how the
# window splits. The hold repair pads these paths at the fast corner and
# can leave one with most of its window on the hold side at SS while its
# setup is the level's worst, and a neighbour just over its hold margin.
#
# Every end that LEVEL_BALANCE_ENDS lists (register data pins) is held to
# three aims, in ps: setup at the slow corner (LEVEL_BALANCE_SETUP), hold
# at the slow corner (LEVEL_BALANCE_HOLD_SLOW) and at the fast corner
# (LEVEL_BALANCE_HOLD_FAST). An end that misses one gets, one step at a
# time and until it meets all three, the change that raises its least
# margin most: a buffer of its own path that drives this path alone
# swapped to another buffer cell of LEVEL_BALANCE_CELLS, or, where hold
# misses, one more buffer of the smallest of those cells before the
# register, with the best such swap on the lengthened path. Where the
# level sets LEVEL_BALANCE_SETUP_PATHS to 1 and setup is what misses, the
# buffers of the end's late path at the slow corner are tried as well,
# since its setup may be lost on another path than its hold. Where the
# level sets LEVEL_BALANCE_SPARE, hold buffers are then taken out of the
# paths of ends that meet the aims by that much (see balance::spare).
# Each of the two rounds of edits is placed, routed and extracted; if the
# level's worst setup or hold slack at either corner then falls by more
# than 0.1 ps, the round is taken back whole.
#
# Called from routed_repair.tcl with the corners' SPEF read and the
# constraints in force. Prints each end that it mended, with its slacks
# before, after the edits and after their routing, and the count of hold
# buffers taken out.

namespace eval balance {
  variable setup_aim $::env(LEVEL_BALANCE_SETUP)
  variable hold_slow_aim $::env(LEVEL_BALANCE_HOLD_SLOW)
  variable hold_fast_aim $::env(LEVEL_BALANCE_HOLD_FAST)
  variable cells {}
  variable insert_cells {}
  variable inserted 0
}

# Least slack of the paths found, in ps; a very large number if none
proc balance::least {ends} {
  set least 1e6
  foreach end $ends {
    set least [expr {min($least, [sta::format_time [$end slack] 4])}]
  }
  return $least
}

# Slack of one end at one corner, in ps, over all path groups
proc balance::slack {pin kind corner} {
  least [find_timing_paths -to $pin -path_delay $kind -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
}

# Setup at slow, hold at slow and fast
proc balance::slacks {pin} {
  list [slack $pin max slow] [slack $pin min slow] [slack $pin min fast]
}

proc balance::margin {slacks} {
  variable setup_aim
  variable hold_slow_aim
  variable hold_fast_aim
  lassign $slacks setup hold_slow hold_fast
  expr {min($setup - $setup_aim, $hold_slow - $hold_slow_aim, $hold_fast - $hold_fast_aim)}
}

# Buffers on the end's early path at the fast corner that drive that
# path alone and may be changed; with setup set, those of its late path
# at the slow corner too, which may be another path through other cells
proc balance::path_buffers {pin {setup 0}} {
  set paths [find_timing_paths -to $pin -path_delay min -corner fast]
  if {$setup} {
    lappend paths {*}[find_timing_paths -to $pin -path_delay max -corner slow]
  }
  set found {}
  set path_pins {}
  foreach end $paths {
    lappend path_pins {*}[[$end path] pins]
  }
  foreach path_pin $path_pins {
    if {[sta::pin_direction $path_pin] ne "output" || [$path_pin is_top_level_port]} continue
    set inst [$path_pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![string match BUF* $master]} continue
    if {[lsearch -exact $found $name] >= 0} continue
    set db_inst [[ord::get_db_block] findInst $name]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} continue
    set net [get_nets -of_objects $path_pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} continue
    if {[llength [get_ports -quiet -of_objects $net]] != 0} continue
    lappend found $name
  }
  return $found
}

# Best swap of one buffer on the end's path to another buffer cell, over
# the score given, skipping buffers whose names match skip; returns the
# score and the swap, or the score given and nothing. With setup set, the
# buffers of the end's late path are tried too.
proc balance::best_swap {pin best skip {setup 0}} {
  variable cells
  set choice {}
  foreach name [path_buffers $pin $setup] {
    if {[string match $skip $name]} continue
    set was [get_property [get_cells $name] ref_name]
    foreach cell $cells {
      if {$cell eq $was} continue
      replace_cell $name $cell
      set score [margin [slacks $pin]]
      if {$score > $best + 0.05} {
        set best $score
        set choice [list $name $cell]
      }
    }
    replace_cell $name $was
  }
  list $best $choice
}

# Try every single change on one end and keep the best, if it gains
proc balance::step {pin} {
  variable insert_cells
  variable inserted
  variable hold_slow_aim
  variable hold_fast_aim
  variable setup_aim
  set now [slacks $pin]
  # Where setup is what misses and the level asks for it, the buffers of
  # the end's late path are tried as well as those of its early path
  set setup_paths 0
  if {[info exists ::env(LEVEL_BALANCE_SETUP_PATHS)] && $::env(LEVEL_BALANCE_SETUP_PATHS) ne ""
      && $::env(LEVEL_BALANCE_SETUP_PATHS) && [lindex $now 0] - $setup_aim < 0} {
    set setup_paths 1
  }
  lassign [best_swap $pin [margin $now] balance_try* $setup_paths] best swap
  set choice {}
  if {$swap ne {}} {
    set choice [list swap {*}$swap]
  }
  # One more buffer before the register, where hold is what misses, with
  # the best swap on the lengthened path
  lassign $now setup hold_slow hold_fast
  if {$best < 0 && ($hold_slow - $hold_slow_aim < 0 || $hold_fast - $hold_fast_aim < 0)} {
    foreach cell $insert_cells {
      begin_trial
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name balance_try -net_name balance_try_net
      set score [margin [slacks $pin]]
      if {$score > $best + 0.05} {
        set best $score
        set choice [list insert $cell]
      }
      lassign [best_swap $pin $best balance_try*] score swap
      if {$swap ne {}} {
        set best $score
        set choice [list insert $cell swap {*}$swap]
      }
      end_trial -undo
    }
  }
  switch [lindex $choice 0] {
    swap {
      replace_cell [lindex $choice 1] [lindex $choice 2]
    }
    insert {
      incr inserted
      insert_buffer -buffer_cell [lindex $choice 1] -load_pins [list $pin] \
        -buffer_name balance$inserted -net_name balance_net$inserted
      if {[llength $choice] > 2} {
        replace_cell [lindex $choice 3] [lindex $choice 4]
      }
    }
  }
  return $choice
}

# The level's worst setup at slow and hold at slow and fast, over all groups
proc balance::worst {} {
  set worst {}
  foreach {kind corner} {max slow min slow min fast} {
    lappend worst [least [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1]]
  }
  return $worst
}

# Route and extract the edits of the open trial, then keep them, or take
# them back if the level's worst setup or hold slack at either corner fell
# by more than the loss allowed (0.1 ps unless given) from before
proc balance::judge {label before rcx_rules spef {loss 0.1}} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rcx_rules]]
  puts "balance: $label edits routed: $result"
  global_route -end_incremental

  # Time the edited layout on a fresh extraction, as before
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set after [worst]
  puts "balance: $label worst after: $after"
  set lost 0
  foreach a $after b $before {
    if {$a < $b - $loss} {
      set lost 1
    }
  }
  if {$lost} {
    end_trial -undo
    puts "balance: $label taken back, the level's worst slack fell"
    return 0
  }
  end_trial -keep
  return 1
}

# Mend the ends that miss an aim
proc balance::mend {pins rcx_rules spef} {
  variable setup_aim
  variable hold_slow_aim
  variable hold_fast_aim
  set before [worst]
  puts "balance: worst before (setup slow, hold slow, hold fast): $before"
  set missing {}
  foreach pin $pins {
    set s [slacks $pin]
    if {[margin $s] < 0} {
      lappend missing [list $pin $s]
    }
  }
  puts "balance: [llength $pins] ends, [llength $missing] short of setup $setup_aim, hold $hold_slow_aim / $hold_fast_aim ps"
  if {[llength $missing] == 0} {
    return
  }

  begin_trial
  follow_edits
  set changed 0
  set log {}
  foreach item $missing {
    lassign $item pin was
    set steps {}
    for {set i 0} {$i < 4 && [margin [slacks $pin]] < 0} {incr i} {
      set choice [step $pin]
      if {$choice eq {}} break
      lappend steps $choice
    }
    if {[llength $steps]} {
      incr changed
    }
    lappend log [list $pin $was]
    puts "balance: $pin [format {%.1f %.1f %.1f} {*}$was] -> [format {%.1f %.1f %.1f} {*}[slacks $pin]] by $steps"
  }
  if {$changed == 0} {
    end_trial -undo
    puts "balance: no change gained"
    return
  }
  if {[judge mend $before $rcx_rules $spef]} {
    foreach item $log {
      lassign $item pin was
      puts "balance: routed $pin [format {%.1f %.1f %.1f} {*}$was] -> [format {%.1f %.1f %.1f} {*}[slacks $pin]]"
    }
    puts "balance: kept, $changed ends changed"
  }
}

# Take out hold buffers that the aims leave to spare
# The repair pads port paths on estimated wires and keeps the padding
# once routed wires show that it is not needed. On an end whose least
# margin is at least LEVEL_BALANCE_SPARE, each hold buffer of its own path
# is taken out, one at a time, where the end then keeps a least margin of
# LEVEL_BALANCE_KEEP or more. The round may cost the level's worst slack
# LEVEL_BALANCE_SPARE_LOSS ps where the level sets it, 0.1 ps otherwise.
proc balance::spare {pins rcx_rules spef} {
  set spare $::env(LEVEL_BALANCE_SPARE)
  set keep $::env(LEVEL_BALANCE_KEEP)
  set loss 0.1
  if {[info exists ::env(LEVEL_BALANCE_SPARE_LOSS)] && $::env(LEVEL_BALANCE_SPARE_LOSS) ne ""} {
    set loss $::env(LEVEL_BALANCE_SPARE_LOSS)
  }
  set before [worst]
  begin_trial
  follow_edits
  set ends 0
  set removed 0
  foreach pin $pins {
    if {[margin [slacks $pin]] < $spare} continue
    incr ends
    foreach name [path_buffers $pin] {
      if {![string match hold* $name]} continue
      begin_trial
      remove_buffers [list $name]
      if {[margin [slacks $pin]] >= $keep} {
        end_trial -keep
        incr removed
      } else {
        end_trial -undo
      }
    }
  }
  puts "balance: $ends ends with $spare ps to spare, $removed hold buffers taken out"
  if {$removed == 0} {
    end_trial -undo
    return
  }
  if {[judge spare $before $rcx_rules $spef $loss]} {
    set short 0
    foreach pin $pins {
      if {[margin [slacks $pin]] < 0} {
        incr short
      }
    }
    puts "balance: kept, $removed hold buffers taken out; $short ends short of an aim after routing"
  }
}

proc balance::run {ends_pattern rcx_rules spef} {
  variable cells
  variable insert_cells
  foreach pattern $::env(LEVEL_BALANCE_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      set name [get_name $cell]
      if {[lsearch -exact $cells $name] < 0 && ![get_property $cell dont_use]} {
        lappend cells $name
      }
    }
  }
  set cells [lsort $cells]
  set insert_cells [lsearch -all -inline $cells BUFx2_*]
  puts "balance: [llength $cells] buffer cells: $cells"
  set pins [lsort [lmap p [get_pins $ends_pattern] {get_full_name $p}]]
  mend $pins $rcx_rules $spef
  if {[info exists ::env(LEVEL_BALANCE_SPARE)] && $::env(LEVEL_BALANCE_SPARE) ne ""} {
    spare $pins $rcx_rules $spef
  }
}
