# ============================================================================
# ir_spread.tcl  Static drop of one supply net, partitions' current spread over
#                their supply pins (run by scripts/ir_spread.py)
# ============================================================================

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The kit's LEF gives M8 and M9 no resistance; they take M7's sheet resistance
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] <= 0} {
    $layer setResistance $m7
    puts "IR_SPREAD $name takes M7's $m7 ohm a square"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_SUPPLY) }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Every instance without a listed power draws none. The list names instances without
# the escapes of the database's names.
foreach inst [$block getInsts] {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  set plain([string map {\\ {}} [$inst getName]]) [$inst getName]
}
set in [open $::env(IR_POWERS)]
set count 0
while {[gets $in line] >= 0} {
  lassign [split $line \t] name watts
  if {![info exists plain($name)]} { error "no instance $name in the layout" }
  set_pdnsim_inst_power -inst $plain($name) -power $watts
  incr count
}
close $in
puts "IR_SPREAD powers of $count instances"

analyze_power_grid -net $::env(IR_NET) -vsrc $::env(IR_VSRC) -voltage_file $::env(IR_VOLTAGES)

# Worst instance
set worst ""
set in [open $::env(IR_VOLTAGES)]
gets $in
while {[gets $in line] >= 0} {
  set fields [split $line ,]
  set volts [lindex $fields end]
  set drop [expr {$::env(IR_NET) eq "VSS" ? $volts : $::env(IR_SUPPLY) - $volts}]
  if {$worst eq "" || $drop > [lindex $worst 0]} {
    set worst [list $drop [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
  }
}
close $in
puts "IR_SPREAD WORST [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]"
puts "IR_SPREAD FINISHED"
