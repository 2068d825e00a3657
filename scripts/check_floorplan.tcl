# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

source flow/common.tcl

read_db $build_dir/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set block    [ord::get_db_block]
set failures 0

proc verdict {name ok text} {
  if {$ok} {
    puts "PASS  $name  $text"
  } else {
    puts "FAIL  $name  $text"
    incr ::failures
  }
}

proc microns {value} { ord::dbu_to_microns $value }

proc box_of {object} {
  set box [$object getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, held to the planned 63% at the floorplan plus
# what scan, buffers and repair may add.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign $settings(check_utilization) least most
set share [expr {$used / $core_area}]
verdict utilization [expr {$share >= $least && $share <= $most}] \
  [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr {100 * $share}] [expr {100 * $least}] [expr {100 * $most}]]

# ----------------------------------------------------------------------------
# Macros: plan, orientation and pin channels
# ----------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set wrong {}
foreach entry [macro_plan [ord::get_core_area]] {
  lassign $entry inst x y orient
  set box [box_of $inst]
  if {[$inst getOrient] ne $orient || abs([lindex $box 0] - $x) > 0.5 || abs([lindex $box 1] - $y) > 0.5} {
    lappend wrong "[$inst getName] at [lrange $box 0 1] [$inst getOrient], planned {$x $y} $orient"
  }
  if {![$inst isFixed]} { lappend wrong "[$inst getName] is not fixed" }
}
verdict macro_plan [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros where and as planned"}]

# Each macro's pins face at least half a channel of open core, free of other macros.
proc pin_side {inst} {
  set sides {}
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                   south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr sides $side
  }
  lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0
}

set blocked {}
set reach [expr {$settings(sram_channel) / 2}]
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  switch $side {
    west  { set front [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
    east  { set front [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
    south { set front [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
    north { set front [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
  }
  lassign $front f0 g0 f1 g1
  lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] c0 d0 c1 d1
  set ok [expr {$f0 >= $c0 - 0.01 && $g0 >= $d0 - 0.01 && $f1 <= $c1 + 0.01 && $g1 <= $d1 + 0.01}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] o0 p0 o1 p1
    if {$o0 < $f1 - 0.01 && $o1 > $f0 + 0.01 && $p0 < $g1 - 0.01 && $p1 > $g0 + 0.01} { set ok 0 }
  }
  if {!$ok} { lappend blocked "[$inst getName] ($side)" }
}
verdict macro_pins [expr {![llength $blocked]}] \
  [expr {[llength $blocked] ? "pins face a macro or the edge: [join $blocked {, }]" : "every macro's pins face [format %.1f $reach] um of open core"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {$settings(macro_halo) - 0.01}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  lassign [box_of $inst] a0 b0 a1 b1
  foreach macro $macros {
    lassign [box_of $macro] m0 n0 m1 n1
    if {$a0 < $m1 + $halo && $a1 > $m0 - $halo && $b0 < $n1 + $halo && $b1 > $n0 - $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep_out [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells within $settings(macro_halo) um of a macro, such as [lindex $intruders 0]" : "no cell within $settings(macro_halo) um of a macro"}]

# ----------------------------------------------------------------------------
# Pins: sides, stretches and layers
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set misplaced {}
set counted 0
foreach group $settings(pin_groups) {
  lassign $group edge from to patterns
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set layer [[$box getTechLayer] getName]
        switch $edge {
          top    { set ok [expr {abs($y - $die_height) < 0.5}]; set along [expr {$x / $die_width}] }
          bottom { set ok [expr {$y < 0.5}];                     set along [expr {$x / $die_width}] }
          left   { set ok [expr {$x < 0.5}];                     set along [expr {$y / $die_height}] }
          right  { set ok [expr {abs($x - $die_width) < 0.5}];   set along [expr {$y / $die_height}] }
        }
        set expected [expr {$edge in {top bottom} ? $settings(pin_layer) : $settings(pin_layer_hor)}]
        if {!$ok || $along < $from - 0.005 || $along > $to + 0.005 || $layer ni $expected} {
          lappend misplaced "[get_full_name $port] ([format %.1f $x], [format %.1f $y]) on $layer"
        }
      }
    }
    incr counted
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} { incr signal_ports }
}
if {$counted != $signal_ports} { lappend misplaced "[expr {$signal_ports - $counted}] ports in no pin group" }
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lindex $misplaced 0]" : "$counted ports on their edges and stretches"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal pins and the supply grid stay within the level's layers, and the supply pins
# are on the layers that the level above reaches.
set top_signal [lindex [split $settings(signal_layers) -] 1]
set top_number [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set over {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni $settings(supply_pins)} { lappend over "supply pin [$bterm getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > $top_number} {
        lappend over "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set top_supply [lindex $settings(supply_pins) end]
set supply_number [[[ord::get_db_tech] findLayer $top_supply] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_number} {
        lappend over "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
verdict layers [expr {![llength $over]}] \
  [expr {[llength $over] ? "[llength $over] shapes above the level's layers, such as [lindex $over 0]" : "signal pins up to $top_signal, supply up to $top_supply"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan input through SI and QN to its scan output. Every
# scan flop lies on exactly one chain, a chain keeps to one clock, the chains of one
# clock differ by one flop at most, and none ends on a synchronizer's first stage.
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
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
}

# Loads of a net, through the buffers and inverters that repair put in (clock
# inverters among them, which repair also takes for data)
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend loads {*}[scan_loads [$out getNet]] }
      }
    }
  }
  return $loads
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [reaches_port [$out getNet] $name]} { return 1 }
      }
    }
  }
  return 0
}

set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain [lmap inst [$block getInsts] { expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
set problems {}
if {[llength $plain]} { lappend problems "[llength $plain] flops without scan, such as [lindex $plain 0]" }

array set visited {}
set chain_index 0
set lengths {}
foreach {domain count} $settings(chains) {
  for {set chain 0} {$chain < $count} {incr chain} {
    set input  [format $settings(scan_in) $chain_index]
    set output [format $settings(scan_out) $chain_index]
    set bterm  [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "$input is not connected"
      incr chain_index
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
      set loads [scan_loads $net]
      if {![llength $loads]} break
      if {[llength $loads] > 1} { lappend problems "chain $chain_index forks after [llength $loads] loads"; break }
      set inst [lindex $loads 0]
      if {[info exists visited([$inst getName])]} { lappend problems "chain $chain_index meets [$inst getName] twice"; break }
      set visited([$inst getName]) $chain_index
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $domain} { lappend problems "chain $chain_index on $domain holds [$inst getName] of $root" }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$last eq ""} {
      lappend problems "chain $chain_index is empty"
    } else {
      if {![reaches_port $net $output]} { lappend problems "chain $chain_index does not end on $output" }
      if {[regexp $settings(first_stage) [$last getName]]} { lappend problems "chain $chain_index ends on the first stage [$last getName]" }
    }
    dict lappend lengths $domain $length
    incr chain_index
  }
}
set missing [llength [lmap inst $flops { expr {[info exists visited([$inst getName])] ? [continue] : $inst} }]]
if {$missing} { lappend problems "$missing scan flops on no chain" }
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { lappend problems "chains on $domain are uneven: $counts" }
}
verdict chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[join [lrange $problems 0 4] {; }]" : "$chain_index chains of [join [dict values $lengths] { }] flops"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
