# ============================================================================
# reroute.tcl  Reroute of the nets at the router's markers
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_eco $settings(corners)

set block [ord::get_db_block]
lassign [split $settings(signal_layers) -] bottom top
set drc_file $build_dir/reports/9_reroute_drc.rpt
file copy -force $build_dir/reports/9_eco_drc.rpt $drc_file

proc marker_nets {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set nets {}
  foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach word $sources {
      if {[regexp {^net:(.*)$} $word -> name]} { dict set nets $name 1 }
    }
  }
  return [dict keys $nets]
}

# Nets on every cell within a window around each marker. A level that sets
# reroute_window (in um) routes these again with the markers' own nets, so that the
# router finds the knot's neighbours free to move.
proc window_nets {file window} {
  set block [ord::get_db_block]
  set in [open $file]
  set text [read $in]
  close $in
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]] {
      ord::microns_to_dbu $value
    }]
  }
  if {[llength $boxes] != [count_markers $file]} {
    error "window_nets: [llength $boxes] boxes read for [count_markers $file] markers in $file"
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
      }
      break
    }
  }
  return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# The nets of the markers that the routed repair left are taken out and routed again
# from new guides, in a session of their own on the saved repair. On run T-X this
# closed all 130 markers in one call, where a further call from the old wires left 74.
# Done in the repair's own session after its second round, it took 728 markers to
# over 2,600 (runs/top-corners.rst).
proc reroute_markers {calls} {
  global block settings bottom top drc_file
  set violations [count_markers $drc_file]
  for {set call 1} {$call <= $calls && $violations > 0} {incr call} {
    global_route -start_incremental
    set count 0
    set names [marker_nets $drc_file]
    if {[info exists settings(reroute_window)]} {
      set names [lsort -unique [concat $names [window_nets $drc_file $settings(reroute_window)]]]
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    puts "Reroute: $violations router violations, $count of their nets routed again (call $call)"
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
      -or_seed $settings(route_seed) -verbose 1
    set violations [count_markers $drc_file]
  }
  return $violations
}
set violations [reroute_markers 3]

# ----------------------------------------------------------------------------
# Repair on the final wires
# ----------------------------------------------------------------------------
# The last failing ends, hold under the margin and slew or load over the limits are
# repaired in rounds that route their changes at once. The design-rule repair of
# T-X3's repair had left 5 pins over the slew limit at sign-off, and one more round of
# it alone here put a slew buffer on a return bus and lost 46 ps (runs/top-stage.rst).
remove_fillers
tool_routed_repair $settings(routed_setup_margin) $settings(routed_hold_margin) $bottom $top $settings(route_seed) \
  $drc_file

# ----------------------------------------------------------------------------
# Spare hold buffers on input ports
# ----------------------------------------------------------------------------
# A port input needs its hold delay at the fast corner, and each buffer costs about
# twice as much at the slow corner, where the port delay leaves the path a fifth of
# the period. Repair in earlier stages left more than the final wires need: on T-Y14
# fch0_req_line[3] missed setup by 19.5 ps with 16.9 ps of hold slack and six hold
# buffers. A hold buffer on such a failing path goes where the hold slack through it
# stays above the margin with its own delay taken off, and the joined nets are routed
# again.
proc remove_port_hold_buffers {margin} {
  set removed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0 -sort_by_slack] {
    if {![[get_property $path startpoint] is_top_level_port]} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![regexp {^(hold\d+)/Y$} [get_full_name $pin] -> name] || $name in $removed} continue
      set delay [expr {[get_property $pin arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
      if {[get_property $pin slack_min] - $delay < $margin} continue
      if {[get_property [get_property $path endpoint] slack_max] >= 0} break
      set nets [lmap it [get_pins $name/*] { get_full_name [get_nets -of_objects $it] }]
      if {[catch {remove_buffers $name} message]} {
        puts "Port hold buffer $name kept: $message"
        continue
      }
      lappend removed $name
      foreach net $nets {
        set net [[ord::get_db_block] findNet $net]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
    }
  }
  return $removed
}

extract_wires
global_route -start_incremental
set removed [remove_port_hold_buffers $settings(routed_hold_margin)]
puts "Port hold buffers removed: [llength $removed]"
global_route -end_incremental
if {[llength $removed]} {
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
}
set violations [reroute_markers 2]

# ----------------------------------------------------------------------------
# Faster threshold on the last ends
# ----------------------------------------------------------------------------
# Sign-off read the slow corner up to 1.4 ps worse than the flow on partition returns
# into the crossbar (T-Y15). Cells on paths under the margin, the capturing register
# included, take the SLVT twin of their footprint, which needs no new wires. A cell
# goes back where hold through any of its pins drops under the margin or the path
# gains nothing.
proc swap_to_slvt {cell end setup_margin hold_margin} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} { return 0 }
  set before [get_property $end slack_max]
  replace_cell $cell ${base}SL
  set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
  }]]
  if {$hold < $hold_margin || [get_property $end slack_max] <= $before} {
    replace_cell $cell $master
    return 0
  }
  puts [format "SLVT: %s %s, %s %.1f to %.1f ps" [get_full_name $cell] $master [get_full_name $end] \
    $before [get_property $end slack_max]]
  return 1
}

proc swap_last_ends {setup_margin hold_margin} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $setup_margin -sort_by_slack] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property $cell ref_name]]} continue
      incr swapped [swap_to_slvt $cell $end $setup_margin $hold_margin]
    }
    if {![$end is_top_level_port]} {
      set cell [get_cells -of_objects $end]
      if {[regexp {^SDF} [get_property $cell ref_name]]} {
        incr swapped [swap_to_slvt $cell $end $setup_margin $hold_margin]
      }
    }
  }
  return $swapped
}

extract_wires
puts "Cells on SLVT: [swap_last_ends $settings(swap_setup_margin) $settings(routed_hold_margin)]"

# ----------------------------------------------------------------------------
# Delay buffers at the last hold ends
# ----------------------------------------------------------------------------
# The routed repair leaves a few SRAM data inputs under the hold margin: on T-Y15
# wd_in[10] of map bank 1 read +1.7 ps in the flow and -0.1 ps at sign-off. Each end
# under the margin with setup to spare gets a buffer of its own (buffer_hold_ends,
# flow/common.tcl).
global_route -start_incremental
set buffered [buffer_hold_ends $settings(routed_hold_margin) 40 [lindex $settings(hold_end_buffer) 0]]
global_route -end_incremental
if {$buffered} {
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $settings(route_seed) -verbose 1
  set violations [reroute_markers 2]
}

filler_placement [lsearch -all -inline -not $settings(fill_cells) DECAP*]
connect_supplies
check_placement -verbose

# The database is written before extraction, which drops the router's patches
save_stage 9_reroute

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_wires
report_stage 9_reroute [dict merge [dict create "router violations" $violations] \
  [clock_figures $settings(clock_slew)]]
