# ============================================================================
# common.tcl  Libraries, settings and checkpoints shared by every stage
# ============================================================================

set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
file mkdir $build_dir/reports $build_dir/logs

# Fixed thread count, so that every run repeats exactly
set_thread_count 4

# Level settings
source flow/settings/$level.tcl

# Steps of the tool's own, if the make include names a file of them: tool_settings
# once a design is loaded, tool_clock_repair on the global routes, tool_routed_repair
# on the final wires
proc tool_settings {} {}
proc tool_clock_repair {slew skew} {}
proc tool_routed_repair {setup_margin hold_margin bottom top seed drc_file} {}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set vt_tags {L R SL}

proc read_physical {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::settings(macro_lefs) {
    read_lef $macro
  }
}

# One corner: SS, TT or FF. With a scene name the libraries join that scene.
proc read_timing {{corner SS} {scene ""}} {
  global lib_dir vt_tags
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] {
        # The kit ships a second SIMPLE view of RVT at FF; the older one matches the others
        if {[string match *_250407.lib.gz $file]} continue
        read_liberty {*}$option $file
      }
    }
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $::settings(macro_libs) {
    read_liberty {*}$option [string map [list %CORNER% $corner] $macro]
  }
}

# Several corners in one session, each a scene of its own name
proc read_corners {corners} {
  if {[llength $corners] == 1} {
    read_timing [lindex $corners 0]
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_timing $corner $corner
  }
}

# Cells kept out of every step: the kit's weakest sizes, flops and latches without a
# scan twin, and the scan flops and clock gates, which only the scan step and the
# clock gate wrapper place.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
                DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDFL*_ASAP7_75t_* ICG*_ASAP7_75t_*}
}

# Wire estimates of the kit
# The kit prices clock wires at 51 ohm/um, near M1. Trunks run on M5 (19 ohm/um), so
# the clock takes that layer's values.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::settings(clock_wire_layer)
}

# Flow constraints: the functional mode with the scan enable left free
proc read_constraints {} {
  set ::flow_scan_free 1
  foreach file $::settings(sdc) {
    read_sdc $file
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
# Stages behind the clock tree set ::clock_tree_built first, so that the port delays
# count from the registers' mean clock arrival.
#
# A level that sets reference_on_wires extracts a routed stage's wires before reading
# the constraints, so that the port delays count from a register at the mean with its
# clock wires, as sign-off reads them (parasitics first, then the constraints). Read
# with no wires, the top's reference on T-Y13 was 9 ps early at the slow corner and 12
# ps early at the fast one (runs/top-stage.rst, section 6).
proc load_stage {name {corners SS}} {
  global build_dir settings
  read_db $build_dir/$name.odb
  tool_settings
  read_corners $corners
  bar_cells
  if {[info exists settings(reference_on_wires)] && $settings(reference_on_wires)
      && [regexp {^(9|10)_} $name]} {
    extract_wires
  }
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Paths, slack at each loaded corner, area and the figures of the stage (overflow,
# router violations) that the caller passes as a dictionary.
proc report_stage {name {figures {}}} {
  global build_dir
  set file $build_dir/reports/$name.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file

  # Slack by corner
  set corners [lmap scene [sta::scenes] { $scene name }]
  set timing {}
  foreach corner $corners {
    set label [expr {[llength $corners] > 1 ? "$corner " : ""}]
    lappend timing [format "%ssetup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  # Cells, threshold mix, area and utilization; fill stays out of all of them
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set core [[ord::get_db_block] getCoreArea]
  set utilization [expr {100.0 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
  set summary [format "%s: %s; area %.0f um2, %d cells, SLVT %.1f%%, utilization %.1f%%" \
    $name [join $timing "; "] $area $cells [expr {100.0 * $slvt / $cells}] $utilization]
  dict for {figure value} $figures {
    append summary ", $figure $value"
  }
  puts $summary
  set out [open $file a]
  puts $out $summary
  close $out
}

# Clock figures behind the tree: at each corner the latency range and skew over the
# register and SRAM clock pins (derates in, no common-path credit), and the worst slew
# at any of them over the loaded corners, with the count over the limit
proc clock_figures {limit} {
  set figures {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    with_output_to_variable text [list report_clock_latency -corner $corner -digits 1]
    set worst 0.0
    foreach {line low high} [regexp -all -inline {\n\s*([0-9.]+)\s+([0-9.]+) latency} $text] {
      if {$high - $low >= $worst} {
        set worst [expr {$high - $low}]
        dict set figures "clock latency $corner" [format "%.1f to %.1f ps" $low $high]
      }
    }
    dict set figures "clock skew $corner" [format "%.1f ps" $worst]
  }
  set slew 0.0
  set over 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
    set value [get_property $pin slew_max]
    set slew [expr {max($slew, $value)}]
    if {$value > $limit} { incr over }
  }
  dict set figures "clock slew" [format "%.1f ps (%d pins over %.0f ps)" $slew $over $limit]
  return $figures
}

# Clock nets whose slew at a sink passes the aim get the next stronger driver, in a few
# rounds, and a driver that is already the strongest moves to the middle of its loads.
# Clock gates count as drivers too: an ICGx1 before the root buffer of its branch
# took 113 ps in the partition.
# The tree builder eases its aim where rows are full, and at the top it left leaves of
# 40 registers and rows of clock gates at 85 to 95 ps, some 30 um from their leaf
# buffers in the crossbar band. Legal placement follows in the caller.
proc move_to_loads {driver net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} return
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

proc repair_clock_slew {aim {rounds 3}} {
  set sizes [concat $::settings(clock_buffers) $::settings(clock_root)]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
      }
      if {$driver eq "" || $slew <= $aim} continue
      set master [[$driver getMaster] getName]
      if {[regexp {^ICGx([1-4])_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        replace_cell [sta::db_to_sta_inst $driver] ICGx[expr {$size + 1}]_$suffix
        incr changed
        continue
      }
      set index [lsearch $sizes $master]
      if {$index < 0} continue
      if {$index < [llength $sizes] - 1} {
        replace_cell [sta::db_to_sta_inst $driver] [lindex $sizes [expr {$index + 1}]]
        incr changed
      } elseif {![info exists moved($driver)]} {
        move_to_loads $driver $net
        set moved($driver) 1
        incr changed
      }
    }
    puts "Clock slew repair, round [expr {$round + 1}]: $changed drivers made stronger"
    incr total $changed
    if {!$changed} break
  }
  return $total
}

# Supply pins of every cell, fill and taps included, on VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Ports whose net reaches logic without a buffer of its own: an input whose loads are
# not all buffers, or an output whose driver is not a buffer. Clock inputs, unused
# ports and constant outputs are left out.
proc unbuffered_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {![llength $loads]} continue
      if {[llength [lsearch -all -inline -not -regexp [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] {^BUF}]]} {
        lappend names [$bterm getName]
      }
    } elseif {[llength $drivers]} {
      set master [[[lindex $drivers 0] getInst] getMaster]
      if {![regexp {^(BUF|TIE)} [$master getName]] && ![$master isBlock]} { lappend names [$bterm getName] }
    }
  }
  return $names
}

# Markers in a report of the router's checker
proc count_markers {file} {
  if {![file exists $file]} { return 0 }
  set in [open $file]
  set text [read $in]
  close $in
  regexp -all {violation type} $text
}

# Slack on extracted wires, from the kit's extraction rules
proc extract_wires {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# ----------------------------------------------------------------------------
# Delay buffers at the last hold ends
# ----------------------------------------------------------------------------
# Each end under the hold margin with setup to spare gets a buffer of its own beside
# the pin, named from the prefix. Only the new buffers move in legalization, and their
# nets lose their wires for the caller's incremental route.
proc buffer_hold_ends {hold_margin setup_need cell {prefix hold_end}} {
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port] || [get_property $end slack_max] < $setup_need} continue
    dict set ends [get_full_name $end] $end
  }
  set count 0
  dict for {name end} $ends {
    set iterm [sta::sta_to_db_pin $end]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr count
    insert_buffer -buffer_cell $cell -load_pins $end -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_$count
    puts "Hold end $name: delay buffer ${prefix}_$count"
  }
  if {!$count} { return 0 }

  set new {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  foreach inst $new {
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  return $count
}
