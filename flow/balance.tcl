# ============================================================================
# balance.tcl  Clock arrival of the port registers, and the threshold mix, on the
#              routed top
# ============================================================================
# Sign-off holds every register on a port path within 5% of the period of the mean
# clock arrival over all registers, at every corner. On run T-Y20 the tree clocked the
# update ingress of entries 3 and 4 up to 45 ps before that mean and the crossbar's
# return registers up to 38 ps after it at SS (35 registers over the 37 ps limit), and
# 35.9% of the cells were SLVT, over the 35% of the Vt mix. This stage works on the
# repaired and rerouted layout:
#   - a branch of the tree whose port registers all come early gets one delay buffer
#     at the input of its highest buffer that holds only such registers;
#   - a late port register's clock gate, where it is RVT or LVT, takes its SLVT twin;
#   - ends that lose hold by it get delay buffers;
#   - input paths near or under zero setup take SLVT cells and SLVT delay buffers;
#   - SLVT logic cells far from every failing path go back to LVT until the share is
#     under the level's aim.
# Only the new buffers move in legalization, and their nets are routed again. The
# stage prints the port registers' spread before and after.

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_reroute $settings(corners)

set block [ord::get_db_block]
lassign [split $settings(signal_layers) -] bottom top
set drc_file $build_dir/reports/9_balance_drc.rpt
file copy -force $build_dir/reports/9_reroute_drc.rpt $drc_file
set period [get_property [get_clocks $settings(balance_clock)] period]
set limit  [expr {$settings(balance_limit_pct) / 100.0 * $period}]

# ----------------------------------------------------------------------------
# Port registers and their clock arrival
# ----------------------------------------------------------------------------
# The registers behind each input (but the clocks, resets and scan enable) and ahead
# of each output, and the clock latency of every rising-edge register of the clock
# at each corner, midway between early and late, as the constraints' port reference
# takes it (::clock_arrival::sinks, from the sign-off command's SDC helpers).
proc port_registers {skip} {
  set regs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skip} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      dict set regs [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      dict set regs [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $regs
}

# {corner {register deviation}} over the port registers, and the mean of each corner
proc port_deviations {clock ports} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} { error "port_deviations: no clock arrival found for $clock" }
  set result {}
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    dict set result mean $corner $mean
    dict for {pin time} $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $ports $name]} { dict set result dev $corner $name [expr {$time - $mean}] }
    }
  }
  return $result
}

proc report_spread {title deviations limit} {
  dict for {corner regs} [dict get $deviations dev] {
    set low 1e9
    set high -1e9
    set over 0
    dict for {name dev} $regs {
      if {$dev < $low} { set low $dev; set low_name $name }
      if {$dev > $high} { set high $dev; set high_name $name }
      if {abs($dev) > $limit} { incr over }
    }
    puts [format "Port clock %s, %s: mean %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s), %d of %d over %.1f ps" \
      $title $corner [dict get $deviations mean $corner] $low $low_name $high $high_name $over [dict size $regs] $limit]
  }
}

set skip [concat [lmap clock [all_clocks] { lmap source [get_property $clock sources] { get_full_name $source } }] \
  $settings(balance_skip_ports)]
set skip [concat {*}$skip]
set ports [port_registers $skip]
set before [port_deviations $settings(balance_clock) $ports]
puts "Port registers: [dict size $ports], of which on the clock [dict size [dict get $before dev [lindex [dict keys [dict get $before dev]] 0]]]"
report_spread before $before $limit

# ----------------------------------------------------------------------------
# The tree above each port register
# ----------------------------------------------------------------------------
# Clock buffers only: a walk up stops at a clock gate, a port or any other cell.
set tree_buffers [concat $settings(clock_buffers) $settings(clock_root)]

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

proc buffers_above {inst buffers} {
  set chain {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && $iterm ne ""} {
    set driver [driver_of $iterm]
    if {$driver eq "" || [[$driver getMaster] getName] ni $buffers} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Worst deviation over the corners: the earliest or the latest
proc worst_dev {deviations name side} {
  set values [lmap corner [dict keys [dict get $deviations dev]] { dict get $deviations dev $corner $name }]
  expr {$side eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}

set chains {}
set under {}
set timed [dict get $before dev [lindex [dict keys [dict get $before dev]] 0]]
dict for {name -} $timed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set chain [buffers_above $inst $tree_buffers]
  dict set chains $name $chain
  foreach buffer $chain { dict lappend under [$buffer getName] $name }
}

# ----------------------------------------------------------------------------
# Early branches: one delay buffer at the highest buffer that holds only early ones
# ----------------------------------------------------------------------------
# A register is early where it comes more than balance_early ps before the mean at
# some corner. Its branch is cut at the highest buffer whose port registers all stay
# over balance_room ps before the mean at every corner, so that the delay leaves none
# of them late.
set early_roots {}
dict for {name chain} $chains {
  if {[worst_dev $before $name early] >= -$settings(balance_early)} continue
  set root ""
  foreach buffer $chain {
    set latest [tcl::mathfunc::max {*}[lmap reg [dict get $under [$buffer getName]] { worst_dev $before $reg late }]]
    if {$latest > -$settings(balance_room)} break
    set root $buffer
  }
  if {$root eq ""} {
    puts "Early port register $name: no branch of early registers alone above it"
    continue
  }
  dict set early_roots [$root getName] $root
}

# The clock keeps the layers that global route gave it, so that the wires of the nets
# that change here run where the rest of the tree runs
set clock_route [expr {[info exists settings(clock_route_layers)] ? $settings(clock_route_layers) : $settings(clock_layers)}]
set_routing_layers -signal $settings(signal_layers) -clock $clock_route
foreach {layers adjustment} $settings(route_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}

remove_fillers
global_route -start_incremental
set count 0
dict for {name buffer} $early_roots {
  set box [$buffer getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  incr count
  insert_buffer -buffer_cell $settings(balance_delay_cell) -load_pins [get_pins $name/A] \
    -location [list $x $y] -buffer_name balance_delay_$count -net_name balance_delay_$count
  puts [format "Early branch %s: %d port registers, delay buffer %s" $name \
    [llength [dict get $under $name]] $settings(balance_delay_cell)]
}

# ----------------------------------------------------------------------------
# Late branches: the clock gate above them on SLVT
# ----------------------------------------------------------------------------
# The crossbar's return registers come late behind their ports' RVT clock gates. A
# gate's SLVT twin has the same footprint and pins, so the tree's wires stay; on
# T-Y20 the resized leaf buffers of a first try took new wires off the tree's layers,
# and a sibling branch came 21 ps later. A late register with no gate above its
# buffers is reported and left.
set swapped_gates {}
dict for {name chain} $chains {
  if {[worst_dev $before $name late] <= $settings(balance_late)} continue
  set iterm [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : [[$block findInst $name] findITerm CLK]}]
  set gate [driver_of $iterm]
  if {$gate eq "" || ![regexp {^(ICGx\d+_ASAP7_75t_)(R|L)$} [[$gate getMaster] getName] -> base vt]} {
    if {$gate eq "" || ![string match ICG*_SL [[$gate getMaster] getName]]} {
      puts "Late port register $name: no clock gate above its buffers"
    }
    continue
  }
  set master [[$gate getMaster] getName]
  replace_cell [sta::db_to_sta_inst $gate] ${base}SL
  dict set swapped_gates [$gate getName] $master
  puts "Late branch [$gate getName]: $master to ${base}SL"
}

# Legal places for the new buffers alone, and wires for their nets
set moving {}
foreach inst [$block getInsts] {
  if {[string match balance_delay_* [$inst getName]]} {
    lappend moving $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $moving]} { detailed_placement }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
set violations [count_markers $drc_file]
if {[llength $moving]} {
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  set violations [count_markers $drc_file]
}

# ----------------------------------------------------------------------------
# Hold at the moved registers
# ----------------------------------------------------------------------------
# A delayed branch takes hold from the paths into it, such as the scan chain's step
# from entry 2 into entry 3 of the ingress (-9.7 ps at SS on T-Y20 with the flow's
# free scan enable). Each end under the hold margin gets a delay buffer of its own, in
# up to two rounds.
extract_wires
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set buffered [buffer_hold_ends $settings(routed_hold_margin) 40 [lindex $settings(hold_end_buffer) 0] balance_hold$round]
  global_route -end_incremental
  puts "Hold ends buffered, round $round: $buffered"
  if {!$buffered} break
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  set violations [count_markers $drc_file]
  extract_wires
}

extract_wires
set after [port_deviations $settings(balance_clock) $ports]
report_spread before $before $limit
report_spread after $after $limit

# ----------------------------------------------------------------------------
# Port windows
# ----------------------------------------------------------------------------
# An input port's path has its setup budget at SS and its hold need at FF, both
# counted from the reference register (the constraints' at_mean_arrival), and each
# delay cell on it costs about twice as much at SS as at FF. SLVT cells cost the
# least at SS for their delay at FF: on T-Y21 the failing fetch request paths still
# held RVT and LVT hold buffers, RVT port buffers and an RVT capture register
# (setup 28.3 ps at SS, against about 13 ps on SLVT). Each input path under
# port_window_margin ps of setup takes SLVT in every cell, the capture register
# included; the hold buffers that it can then spare (their own hold slack, over every
# path through them, stays one picosecond over the margin at FF) come out, and SLVT delay buffers go in at its end until hold is back at the
# margin (at most port_window_buffers). A path where nothing came out and setup gains
# nothing, or hold ends under both its old value and the margin, is put back as it
# was.
proc port_window_repair {setup_margin hold_margin cell most} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $setup_margin -sort_by_slack] {
    if {![[get_property $path startpoint] is_top_level_port]} continue
    set end [get_property $path endpoint]
    if {[$end is_top_level_port] || [dict exists $ends [get_full_name $end]]} continue
    dict set ends [get_full_name $end] $path
  }
  set count 0
  set kept 0
  dict for {name path} $ends {
    set end [get_property $path endpoint]
    set setup0 [get_property $end slack_max]
    set hold0  [get_property $end slack_min]
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    set swaps {}
    foreach pin $pins {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $inst ref_name] master base]} {
        replace_cell $inst ${base}SL
        lappend swaps $inst $master
      }
    }
    set inst [get_cells -of_objects $end]
    if {[regexp {^(SDF.*_ASAP7_75t_)(R|L)$} [get_property $inst ref_name] master base]} {
      replace_cell $inst ${base}SL
      lappend swaps $inst $master
    }
    # Hold buffers that the path can spare, now that its cells are SLVT
    set removed 0
    foreach pin $pins {
      if {![regexp {^(hold\d+)/Y$} [get_full_name $pin] -> buffer]} continue
      set delay [expr {[get_property $pin arrival_min] - [get_property [get_pins $buffer/A] arrival_min]}]
      if {[get_property $pin slack_min] - $delay < $hold_margin + 1.0} continue
      set nets [lmap it [get_pins $buffer/*] { get_full_name [get_nets -of_objects $it] }]
      remove_buffers [get_cells $buffer]
      incr removed
      foreach net $nets { lappend ::port_window_nets $net }
    }
    set added {}
    set hold1 [get_property $end slack_min]
    while {$hold1 < $hold_margin && [llength $added] < $most} {
      incr count
      set box [[sta::sta_to_db_pin $end] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $end -location [list $x $y] \
        -buffer_name port_window_$count -net_name port_window_$count]
      lappend added [get_full_name $buffer]
      set hold1 [get_property $end slack_min]
    }
    set setup1 [get_property $end slack_max]
    if {!$removed && ($setup1 <= $setup0 || $hold1 < min($hold0, $hold_margin))} {
      foreach buffer $added { remove_buffers [get_cells $buffer] }
      foreach {inst master} $swaps { replace_cell $inst $master }
      puts [format "Port window %s: setup %.1f ps, hold %.1f ps, left as it was (it would read %.1f and %.1f ps)" \
        $name $setup0 $hold0 $setup1 $hold1]
      continue
    }
    incr kept
    puts [format "Port window %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d cells to SLVT, %d hold buffers out, %d delay buffers in" \
      $name $setup0 $setup1 $hold0 $hold1 [expr {[llength $swaps] / 2}] $removed [llength $added]]
  }
  return $kept
}

set port_window_nets {}
global_route -start_incremental
set windows [port_window_repair $settings(port_window_margin) $settings(port_window_hold_margin) \
  $settings(port_window_buffer) $settings(port_window_buffers)]
puts "Port windows repaired: $windows"
set moving {}
foreach inst [$block getInsts] {
  if {[string match port_window_* [$inst getName]]} {
    lappend moving $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $moving]} { detailed_placement }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $moving {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
foreach name $port_window_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[llength $moving] || [llength $port_window_nets]} {
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  set violations [count_markers $drc_file]
  extract_wires
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
# Logic cells on SLVT whose every path keeps vt_recover_margin ps of setup slack take
# their LVT twin, which has the same footprint and pins, the cells with the most slack
# first, until the share is at the level's aim. Clock cells and registers stay.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  list $cells $slvt
}

set vt_swaps {}
proc recover_vt {margin aim} {
  lassign [slvt_share] cells slvt
  set allowed [expr {int(floor($aim / 100.0 * $cells))}]
  if {$slvt <= $allowed} { return 0 }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> base]} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master]} continue
    set cell [sta::db_to_sta_inst $inst]
    set clock 0
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} { set clock 1; break }
      set value [get_property $pin slack_max]
      if {$value eq "" || $value eq "INF"} continue
      set slack [expr {min($slack, $value)}]
    }
    if {$clock || $slack < $margin} continue
    lappend candidates [list $slack $cell ${base}L]
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$slvt - $swapped <= $allowed} break
    lassign $candidate slack cell twin
    set master [get_property $cell ref_name]
    if {[catch {replace_cell $cell $twin}]} continue
    lappend ::vt_swaps $cell $master
    incr swapped
  }
  return $swapped
}

# The swaps stand only if the worst setup slack at every corner stays as it was.
proc corner_slacks {} {
  lmap scene [sta::scenes] { worst_slack -max -corner [$scene name] }
}
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
set corners_before [corner_slacks]
set swapped [recover_vt $settings(vt_recover_margin) $settings(vt_slvt_aim)]
foreach was $corners_before now [corner_slacks] {
  if {$now < $was - 0.05} {
    puts [format "Threshold mix: setup fell from %.1f to %.1f ps, the swaps are undone" $was $now]
    foreach {inst master} $::vt_swaps { replace_cell $inst $master }
    set swapped 0
    break
  }
}
lassign [slvt_share] cells slvt
puts [format "Threshold mix: %d cells from SLVT to LVT, SLVT %.2f%% of %d cells; setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
  $swapped [expr {100.0 * $slvt / $cells}] $cells $setup_before [worst_slack -max] $hold_before [worst_slack -min]]

filler_placement [lsearch -all -inline -not $settings(fill_cells) DECAP*]
connect_supplies
check_placement -verbose

# The database is written before extraction, which drops the router's patches
save_stage 9_balance

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires
set final [port_deviations $settings(balance_clock) $ports]
report_spread final $final $limit
report_stage 9_balance [dict merge [dict create "router violations" $violations] \
  [clock_figures $settings(clock_slew)]]
