# ============================================================================
# eqcheck_netlist.tcl  Logic netlist of one layout stage
# ============================================================================

read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# Ports left out
# The scan chains drive the scan outputs only in the layout; the RTL ties them low. They
# leave this copy of the netlist as they leave the reference. The database stays as it is.
set removed 0
foreach bterm [$block getBTerms] {
  foreach port $::env(EQ_REMOVE_PORTS) {
    set name [$bterm getName]
    if {$name eq $port || [string first "$port\[" $name] == 0} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
puts "Ports left out: $removed"

# Cells without signal pins
# Taps, fill and decaps carry no logic; left out here, the check drops nothing by default.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
