# Netlist of a pga database for the scan flush simulation

read_db $::env(SCAN_FLUSH_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(SCAN_FLUSH_DB)"
}

# Taps, fillers and decaps have no signal pins and no simulation model, so
# they are left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
  if {[llength $signals] == 0} {
    lappend physical [$master getName]
  }
}
puts "physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $::env(SCAN_FLUSH_NETLIST)
