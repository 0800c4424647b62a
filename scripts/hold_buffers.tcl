# Hold buffers by endpoint class

set path $::env(HOLD_DB)
if {![file exists $path]} {
  error "hold_buffers: no database $path"
}
read_db $path
set block [ord::get_db_block]

# Name the endpoint classes
# A class is the first whose pattern matches the endpoint's instance and
# pin, and an endpoint that none matches is counted as other.
set classes {
  shift   {*}                                {SI}
  staging {u_stage.*}                        {D}
  reduce  {u_reduce.* u_writeback.*}         {D}
}
set titles {
  staging "staging registers, from the operand and issue ports"
  shift   "scan inputs of the top's flops (shift paths)"
  reduce  "reduction and writeback registers, from out_res"
  other   "other endpoints"
}

proc endpoint_class {inst_name pin_name} {
  foreach {class patterns pins} $::classes {
    if {$pin_name ni $pins} continue
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        return $class
      }
    }
  }
  return other
}

# Describe an endpoint that no class takes
# Registers go by their module, other cells by their master, and ports by
# their bus.
proc other_kind {inst pin_name} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF|DHL|DLL)} $master]} {
    return "[lindex [split [$inst getName] .] 0] register $pin_name"
  }
  if {$master eq "vmul_tile"} {
    regsub {\[\d+\]$} $pin_name {} bus
    return "tile $bus"
  }
  return "$master $pin_name"
}

# Find the hold buffers
# Hold repair names its buffers hold followed by a number.
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set hold [$inst getName] $inst
  }
}
puts "hold_buffers: [dict size $hold] hold buffers in $path"

# Follow each buffer to its endpoints
# The search passes later hold buffers and combinational cells, and stops
# at registers, clock gates, tiles and ports. A cone that grows past a
# thousand pins (the scan enable's tree) keeps what it found so far.
proc is_endpoint_cell {master} {
  expr {[$master getName] eq "vmul_tile" || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}
}

set counts [dict create staging 0 shift 0 reduce 0 other 0]
array set kinds {staging {} other {}}
dict for {name inst} $hold {
  set ends {}
  set frontier [list $inst]
  set seen [dict create $name 1]
  while {[llength $frontier] && [dict size $seen] < 1000} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        regsub {\[\d+\]$} [$bterm getName] {} bus
        lappend ends [list other "output $bus"]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_name [$load getName]
        if {![is_endpoint_cell [$load getMaster]]} {
          if {![dict exists $seen $load_name]} {
            dict set seen $load_name 1
            lappend frontier $load
          }
          continue
        }
        set pin_name [[$iterm getMTerm] getName]
        set class [endpoint_class $load_name $pin_name]
        if {$class eq "other"} {
          lappend ends [list other [other_kind $load $pin_name]]
        } elseif {$class eq "staging"} {
          lappend ends [list staging [expr {[regexp {^u_stage\.stage_[abc]\\?\[} $load_name] ? "operand registers" : "issue registers"}]]
        } else {
          lappend ends [list $class ""]
        }
      }
    }
  }

  # Give the buffer the class that most of its endpoints have
  set votes [dict create]
  foreach end $ends {
    dict incr votes [lindex $end 0]
  }
  set best other
  set most 0
  foreach class {staging shift reduce other} {
    if {[dict exists $votes $class] && [dict get $votes $class] > $most} {
      set best $class
      set most [dict get $votes $class]
    }
  }
  dict incr counts $best
  if {$best in {staging other}} {
    foreach end $ends {
      if {[lindex $end 0] eq $best} {
        dict incr kinds($best) [lindex $end 1]
        break
      }
    }
  }
}

# Count the placed cells
# Fill, tap and decap cells are left out, and the tiles are counted.
set cells 0
set tiles 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  incr cells
  if {$master eq "vmul_tile"} {
    incr tiles
  }
}

# Write the table
set lines [list "class\tbuffers\tdescription"]
foreach class {staging shift reduce other} {
  lappend lines "$class\t[dict get $counts $class]\t[dict get $titles $class]"
}
lappend lines "total\t[dict size $hold]\tevery hold buffer"
lappend lines "cells\t$cells\tplaced cells, $tiles tiles among them, fill, tap and decap cells left out"
foreach class {staging other} {
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds($class)] {
    lappend lines "$class:$kind\t$count\t$class buffers by their first endpoint"
  }
}
foreach line $lines {
  puts "hold_buffers: [string map {\t "  "} $line]"
}
if {[info exists ::env(HOLD_OUT)]} {
  set channel [open $::env(HOLD_OUT) w]
  puts $channel [join $lines \n]
  close $channel
  puts "hold_buffers: table in $::env(HOLD_OUT)"
}
