# ============================================================================
# layout_metrics.tcl  Utilization, threshold mix and clock tree of a level
# ============================================================================

source flow/common.tcl

set mode     $::env(METRICS_MODE)
set corner   $::env(METRICS_CORNER)
set database $::env(METRICS_DB)
set out_dir  $::env(METRICS_OUT)
set session  $level/$mode/$corner
set report   $out_dir/${level}_${mode}_${corner}
file mkdir $out_dir

# SLVT share of the cells, from the specification's Vt mix. The utilization band is
# the level's own setting, and the clock slew limit comes from the constraints.
set slvt_limit 35.0

proc need {args} {
  foreach file $args {
    if {![file readable $file]} {
      puts "FAIL  layout_metrics/files  missing $file"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Design, views and constraints of the sign-off mode
# ----------------------------------------------------------------------------
# The top reads the partition by its timing view of this corner.
set libs [lsearch -all -inline -not $settings(macro_libs) */cbr_part_*]
if {$level eq "cbr_top"} {
  lappend libs $::env(METRICS_PART_LIB)
  need $::env(METRICS_PART_SUMMARY)
}
set settings(macro_libs) $libs
set sdc_files $::env(METRICS_SDC)
if {![llength $sdc_files]} {
  puts "FAIL  layout_metrics/files  no constraints for mode $mode"
  exit 1
}
need $database {*}$sdc_files {*}[string map [list %CORNER% $corner] $libs]

read_db $database
read_timing $corner
set ::clock_tree_built 1
foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {$corner eq "FF" ? "fast" : "slow"}]] {
  set ::$variable $value
  set ::env($variable) $value
}
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

if {[info exists ::env(METRICS_CASE)] && $::env(METRICS_CASE) ne ""} {
  source $::env(METRICS_CASE)
}
extract_wires

# ----------------------------------------------------------------------------
# Utilization and threshold mix
# ----------------------------------------------------------------------------
# As the stage reports count them: fill stays out of the area, and the share counts
# logic cells alone, without macros, taps and ties. The floorplan check holds the
# placed database to the same utilization band, and this the final one, after the
# tree, repair and routing.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "cbr_part"} { incr partitions }
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share  [expr {100.0 * $slvt / $cells}]

# The top's share over the whole design counts each placed partition with the cells
# that the partition's own run found
set whole_share ""
if {$level eq "cbr_top"} {
  set in [open $::env(METRICS_PART_SUMMARY)]
  set part_cells ""
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq "cells"} { lassign $line -> part_cells part_slvt }
  }
  close $in
  if {![string is integer -strict $part_cells] || ![string is integer -strict $part_slvt]} {
    puts "FAIL  layout_metrics/$level/slvt  partition cell counts unread in $::env(METRICS_PART_SUMMARY)"
    exit 1
  }
  set whole_share [expr {100.0 * ($slvt + $partitions * $part_slvt) / ($cells + $partitions * $part_cells)}]
}

# ----------------------------------------------------------------------------
# Clock slew limit
# ----------------------------------------------------------------------------
# The constraints' clock-path limit of each clock, rise and fall alike, as the timer
# holds it. A clock without one has its slew reported, not judged.
set written $report.constraints.sdc
write_sdc $written
set in [open $written]
set text [read $in]
close $in
set limits [dict create]
foreach {match value names} [regexp -all -inline -line \
    {^set_max_transition\s+-clock_path(?:\s+-(?:rise|fall))?\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $text] {
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
  }
}
set limit_source [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $limits $name]} {
    dict set limit_source $name "the constraints' clock-path limit"
  } else {
    dict set limit_source $name "no clock-path limit in the constraints, reported only"
  }
}

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------
# From each clock source through every cell whose output carries a clock: buffers,
# inverters, clock gates and muxes, down to the register and macro clock pins.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
    } else {
      lappend queue [[sta::sta_to_db_pin $source] getNet]
    }
  }
}
array set visited {}
set tree {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [info exists visited([$net getName])]} continue
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend tree [sta::db_to_sta_pin $iterm]
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set pin [sta::db_to_sta_pin $output]
      if {[llength [get_property $pin clocks]]} {
        lappend tree $pin
        lappend queue [$output getNet]
      }
    }
  }
}

set over {}
set worst_slew 0.0
set worst_pin ""
foreach pin $tree {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  set limit ""
  foreach clock [get_property $pin clocks] {
    if {![dict exists $limits [get_name $clock]]} continue
    set value [dict get $limits [get_name $clock]]
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} { lappend over [list $slew $limit [get_full_name $pin]] }
}
set over [lsort -real -decreasing -index 0 $over]

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Earliest early and latest late arrival at rising-edge register clock pins, derates
# in and no common-path credit, and apart from them the clock pins of each kind of
# macro (a partition's view adds its own tree's delay behind its pin). The skew is the
# timer's worst setup skew between related clock pins, with common-path credit,
# uncertainty and the clock gates' checks in.
set latency [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create registers {}]
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![get_property [get_property $pin instance] is_macro]} { dict lappend groups registers $pin }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet [$inst getName]/* -filter "is_clock == 1"] {
      if {$clock in [get_property $pin clocks]} { dict lappend groups [[$inst getMaster] getName] $pin }
    }
  }
  dict for {group pins} $groups {
    set low ""
    set high ""
    set total 0.0
    set count 0
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
      if {$low eq "" || $early < $low} { set low $early }
      if {$high eq "" || $late > $high} { set high $late }
      set total [expr {$total + $late}]
      incr count
    }
    if {$count} { dict set latency $name $group [list $low $high [expr {$total / $count}] $count] }
  }
  with_output_to_variable text {report_clock_skew -setup -clock $clock -digits 1}
  if {[regexp {(-?[0-9.]+)\s+setup skew} $text -> skew]} {
    dict set latency $name skew $skew
  } elseif {[dict exists $latency $name registers]} {
    puts "FAIL  layout_metrics/$session/clock_skew  report of $name unread: [string range $text 0 200]"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set out [open $report.txt w]
puts $out [list session $session]
puts $out [list utilization [format %.2f $utilization] {*}$settings(check_utilization)]
puts $out [list cells $cells $slvt]
puts $out [list slvt [format %.2f $slvt_share] $whole_share $slvt_limit]
puts $out [list clock_slew [format %.1f $worst_slew] $worst_pin [llength $tree] [llength $over]]
dict for {clock groups} $latency {
  dict for {group values} $groups { puts $out [list latency $clock $group {*}$values] }
}
close $out

set out [open $report.rpt w]
puts $out "Layout metrics, $session\n"
puts $out [format "Utilization %.1f%% of the core, SLVT %d of %d cells (%.1f%%)" $utilization $slvt $cells $slvt_share]
if {$whole_share ne ""} {
  puts $out [format "SLVT over the top and its %d partitions %.1f%%" $partitions $whole_share]
}
puts $out "\nClock slew over [llength $tree] clock tree pins, worst [format %.1f $worst_slew] ps at $worst_pin"
dict for {clock source} $limit_source {
  set limit [expr {[dict exists $limits $clock] ? [format "limit %.1f ps" [dict get $limits $clock]] : "no limit"}]
  puts $out [format "  %-9s %s, %s" $clock $limit $source]
}
foreach entry [lrange $over 0 19] {
  puts $out [format "  %7.1f ps over %.1f ps  %s" {*}$entry]
}
puts $out "\nClock arrival, earliest early to latest late, mean late, in ps"
dict for {clock groups} $latency {
  dict for {group values} $groups {
    if {$group eq "skew"} {
      puts $out [format "  %-9s setup skew %.1f ps" $clock $values]
    } else {
      lassign $values low high mean count
      puts $out [format "  %-9s %-17s %7.1f to %7.1f, spread %6.1f, mean %7.1f over %d pins" $clock $group $low $high [expr {$high - $low}] $mean $count]
    }
  }
}
close $out
set in [open $report.rpt]
puts [read $in]
close $in

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A miss that signoff/pending lists under its key stays open, and a listed row whose
# miss has gone fails, so that the list stays current.
set pending {}
if {[file readable $::env(METRICS_PENDING)]} {
  set in [open $::env(METRICS_PENDING)]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend pending [lindex [split $line] 0] }
  }
  close $in
}

set failures 0
proc verdict {key ok text} {
  if {!$ok && $key in $::pending} {
    puts "OPEN  $key  $text (listed in signoff/pending)"
  } elseif {$ok && $key in $::pending} {
    puts "FAIL  $key  $text, listed in signoff/pending but met, remove the row"
    incr ::failures
  } elseif {$ok} {
    puts "PASS  $key  $text"
  } else {
    puts "FAIL  $key  $text"
    incr ::failures
  }
}

lassign $settings(check_utilization) least most
verdict layout_metrics/$level/utilization [expr {$utilization >= 100 * $least && $utilization <= 100 * $most}] \
  [format "%.1f%% of the core, band %.0f%% to %.0f%%" $utilization [expr {100 * $least}] [expr {100 * $most}]]

set slvt_text [format "%.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]
set slvt_ok [expr {$slvt_share <= $slvt_limit}]
if {$whole_share ne ""} {
  append slvt_text [format ", %.1f%% with the %d partitions" $whole_share $partitions]
  set slvt_ok [expr {$slvt_ok && $whole_share <= $slvt_limit}]
}
verdict layout_metrics/$level/slvt $slvt_ok $slvt_text

set slew_text [format "worst %.1f ps at %s over %d pins" $worst_slew $worst_pin [llength $tree]]
if {![dict size $limits]} { append slew_text ", no clock-path limit in the constraints, reported only" }
if {[llength $over]} {
  set slew_text [format "%d of %d pins over the limit, worst %.1f ps against %.1f ps at %s" \
    [llength $over] [llength $tree] {*}[lindex $over 0]]
}
verdict layout_metrics/$level/$mode/$corner/clock_slew [expr {[llength $tree] && ![llength $over]}] $slew_text

if {$failures} {
  puts "layout_metrics $session: $failures checks failed"
  exit 1
}
puts "layout_metrics $session: all checks passed"
