# Scan flop swap

# Find the scan twin of every flop
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold, which keep
# the inverted output, so the function is unchanged while SE is low.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_name $::env(SCAN_ENABLE)
set enable_term [$block findBTerm $enable_name]
if {$enable_term eq "NULL"} {
  error "scan_swap: no port $enable_name"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_name]
  $enable_term connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} {
    lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
  }
}

# Replace each flop under its own name
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no cell $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
}
puts "scan_swap: [llength $flops] flops swapped for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    error "scan_swap: [$inst getName] ($master_name) has no scan twin"
  }
}
