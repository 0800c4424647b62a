# Top scan chains

# Stitch the top's own chains
source $::env(PROJECT_FLOW_SCRIPTS)/scan_stitch.tcl

# Move the scan output gates beside their ports
# The stitch leaves each gate at its chain's last flop, up to 400 um from
# the west edge, and scan_en then runs the length of the spine to it.
set block [ord::get_db_block]
set core_left [[$block getCoreArea] xMin]
set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_out_gate_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![llength $ports] && [$iterm isInputSignal]} {
      set ports [[[[$iterm getInst] findITerm Y] getNet] getBTerms]
    }
  }
  if {[llength $ports] != 1} {
    error "scan: [$inst getName] reaches [llength $ports] ports"
  }
  $inst setLocation $core_left [[[lindex $ports 0] getBBox] yCenter]
  incr moved
}
puts "scan: $moved scan output gates moved beside their ports"

# Rename the scan output nets without brackets
# A net named like scan_out[k]_scan is written to SPEF in a form that the
# timer does not find again, which leaves its wire unannotated.
foreach net [$block getNets] {
  if {[string match {scan_out\[*\]_*} [$net getName]]} {
    $net rename [string map {[ _ ] {}} [$net getName]]
  }
}

# Pass each tile chain to its own port pair through a buffer
# The RTL ties the scan outputs low. Each tie cell gives way to the tile's
# chain output, scan_out[5 + 4 k + j] for chain j of lane k. Sign-off
# wants a buffer between every switching port and the logic, and the
# port buffering leaves out ports that a block drives, so each chain gets
# one beside its pin, held against the repairs.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "vmul_tile" ? $inst : [continue]}}]
set passed 0
foreach inst $tiles {
  regexp {g_lane\W*(\d+)} [$inst getName] -> lane
  for {set chain 0} {$chain < 4} {incr chain} {
    set port_name "scan_out\[[expr {5 + 4 * $lane + $chain}]\]"
    set port_net [[$block findBTerm $port_name] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set tile_pin [$inst findITerm "scan_out\[$chain\]"]
    if {[$tile_pin getNet] ne "NULL"} {
      $tile_pin disconnect
    }
    set chain_net [odb::dbNet_create $block "tile_scan_out_${lane}_$chain"]
    $tile_pin connect $chain_net
    set buffer [odb::dbInst_create $block $buffer_master "tile_scan_out_buffer_${lane}_$chain"]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $core_left [[[$block findBTerm $port_name] getBBox] yCenter]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr passed
  }
}
if {$passed != 32} {
  error "scan: passed $passed tile chains to ports, expected 32"
}
global_connect
puts "scan: 32 tile chains passed to their ports through buffers"
