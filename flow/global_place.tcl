# ============================================================================
# global_place.tcl  Global placement and scan stitch by location
# ============================================================================

source flow/common.tcl
load_stage 4_scan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven {*}$settings(place_routability) -density $settings(place_density) \
  -pad_left $settings(cell_padding) -pad_right $settings(cell_padding)

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# Walk back from the clock pin through buffers, inverters and clock gates to the port.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set iterm $input
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A domain's flops are cut into equal slices by x, one a chain, and each slice is
# walked in rows of 5 um from north to south, turning at every row.
proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_chains {flops count} {
  set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [center $inst] 0] [lindex [center $inst] 1] }]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set rows {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry inst x y
      dict lappend rows [expr {int(-$y / 5.0)}] [list $inst $x]
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set members [lsort -real -index 1 [dict get $rows $row]]
      if {$turn} { set members [lreverse $members] }
      foreach member $members { lappend order [lindex $member 0] }
      set turn [expr {!$turn}]
    }
    lappend chains $order
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage: move such a flop one place up.
proc keep_off_end {order} {
  set last [lindex $order end]
  if {![regexp $::settings(first_stage) [$last getName]]} { return $order }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set other [lindex $order $index]
    if {![regexp $::settings(first_stage) [$other getName]]} {
      return [lreplace [lreplace $order end end $other] $index $index $last]
    }
  }
  error "Scan stitch: every flop of a chain is a synchronizer's first stage"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "Scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The port moves to the net of the chain's last QN,
# and the tie cell and buffers that drove it alone are removed.
proc sweep {net} {
  if {[$net getBTermCount]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { error "Scan stitch: a scan output is driven by [$inst getName]" }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach input $inputs { sweep $input }
  }
}

proc drive_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    sweep $old
  }
  $bterm connect $net
}

set chain_index 0
foreach {domain count} $settings(chains) {
  if {![dict exists $domains $domain]} { error "Scan stitch: no flops on $domain" }
  set flops [dict get $domains $domain]
  foreach order [order_chains $flops $count] {
    set order [keep_off_end $order]
    set previous [port_net [format $settings(scan_in) $chain_index]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_output [format $settings(scan_out) $chain_index] $previous
    puts "Scan chain $chain_index on $domain: [llength $order] flops"
    incr chain_index
  }
  dict unset domains $domain
}
if {[dict size $domains]} { error "Scan stitch: flops on unlisted clocks [dict keys $domains]" }

save_stage 5_global_place
