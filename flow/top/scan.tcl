# Top scan chains

# Stitch the top's own chains
source $::env(PROJECT_FLOW_SCRIPTS)/scan_stitch.tcl

# Pass each tile chain to its own port pair
# The RTL ties the scan outputs low. Each tie cell gives way to the tile's
# chain output, scan_out[5 + 4 k + j] for chain j of lane k.
set block [ord::get_db_block]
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
    $tile_pin connect $port_net
    incr passed
  }
}
if {$passed != 32} {
  error "scan: passed $passed tile chains to ports, expected 32"
}
puts "scan: 32 tile chains passed to their ports"
