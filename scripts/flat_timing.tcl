# ============================================================================
# flat_timing.tcl  Timing of both levels flat, on extracted parasitics
# ============================================================================

source flow/common.tcl

set step    $::env(FLAT_STEP)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

proc need {args} {
  foreach file $args {
    if {![file readable $file]} {
      puts "FAIL  flat_timing/files  missing $file"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics of one level
# ----------------------------------------------------------------------------
# The final stage writes no SPEF, so each level is extracted here from its final
# database with the flow's rules.
if {$step eq "extract"} {
  need $::env(FLAT_DB)
  read_db $::env(FLAT_DB)
  extract_wires
  write_spef $::env(FLAT_SPEF)
  exit
}

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set session $step/$mode/$corner
set report  $out_dir/${step}_${mode}_${corner}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Flat, the partition's own SRAMs join the top's macros and its abstract and timing
# view drop out. The top alone reads the partition by those views.
proc macro_views {level} {
  uplevel #0 [list source flow/settings/$level.tcl]
  list $::settings(macro_lefs) $::settings(macro_libs)
}
lassign [macro_views cbr_part] part_lefs part_libs
lassign [macro_views $level] lefs libs
set lefs [lsearch -all -inline -not $lefs */cbr_part.lef]
set libs [lsearch -all -inline -not $libs */cbr_part_*]
switch $step {
  flat {
    lappend lefs {*}$part_lefs
    lappend libs {*}$part_libs
  }
  top {
    lappend lefs $::env(FLAT_PART_LEF)
    lappend libs $::env(FLAT_PART_LIB)
  }
}
set settings(macro_lefs) [lsort -unique $lefs]
set settings(macro_libs) [lsort -unique $libs]

set sdc_files $::env(FLAT_SDC)
if {![llength $sdc_files]} {
  puts "FAIL  flat_timing/files  no constraints for mode $mode"
  exit 1
}
set netlists  [expr {$step eq "flat" ? [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST)] : [list $::env(FLAT_NETLIST)]}]
set spefs     [expr {$step eq "flat" ? [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)] : [list $::env(FLAT_SPEF)]}]
need {*}$sdc_files {*}$netlists {*}$spefs {*}$settings(macro_lefs) \
  {*}[string map [list %CORNER% $corner] $settings(macro_libs)]

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_physical
read_timing $corner
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $settings(top)

# Partition instances, by their module in the top's netlist
set partitions {}
if {$step ne "part"} {
  set in [open [lindex $netlists 0]]
  foreach {match name} [regexp -all -inline -line {^\s*cbr_part\s+(\S+)\s*\(} [read $in]] {
    lappend partitions $name
  }
  close $in
  if {![llength $partitions]} {
    puts "FAIL  flat_timing/$session/design  no cbr_part instance in [lindex $netlists 0]"
    exit 1
  }
}
foreach name $partitions { set partition($name) 1 }

# Each partition instance takes the partition's parasitics at its own path
read_spef [lindex $spefs 0]
if {$step eq "flat"} {
  foreach name $partitions {
    read_spef -path $name [lindex $spefs 1]
  }
}

# ----------------------------------------------------------------------------
# Constraints of the sign-off mode
# ----------------------------------------------------------------------------
# The scan enable is held by case analysis as in sign-off, not left free as in the flow.
set ::clock_tree_built 1
foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {$corner eq "FF" ? "fast" : "slow"}]] {
  set ::$variable $value
  set ::env($variable) $value
}
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Loads that the constraints set after the parasitics are timed only once the
# level's own file is read again
read_spef [lindex $spefs 0]

# A session for the port window report (scripts/port_window.tcl) stops here
if {[info exists ::env(FLAT_PORT_WINDOW)]} {
  source scripts/port_window.tcl
  exit
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Every driver of a loaded net needs parasitics, and a net across the boundary needs
# both parts. Unloaded nets, such as the unused carry outputs of full adders, are left out.
proc loaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "FAIL  flat_timing/$session/annotation  report unread: [string range $text 0 200]"
  exit 1
}
set open_drivers {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin ne "" && ![loaded $pin]} continue
  lappend open_drivers $name
}
set annotation_ok [expr {![llength $open_drivers] && $partial == 0}]
set annotation_text "[llength $open_drivers] loaded nets without parasitics ([expr {$unannotated - [llength $open_drivers]}] unloaded left out), $partial in part"
if {[llength $open_drivers]} { append annotation_text ", such as [lindex $open_drivers 0]" }

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------
# An endpoint that the timer calls unconstrained but that ends a path under
# set_max_delay (the reset synchronizers' first stages) is bounded and counts as
# constrained.
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set listed   0
set loose    {}
set bounded  {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    incr listed $count
    continue
  }
  if {![regexp {^\s+(\S.*)$} $line -> name]} {
    puts "FAIL  flat_timing/$session/constrained  check_setup line unread: $line"
    exit 1
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
    lappend bounded $name
  } else {
    lappend loose $name
  }
}
if {$listed != [llength $loose] + [llength $bounded]} {
  puts "FAIL  flat_timing/$session/constrained  check_setup counted $listed, listed [expr {[llength $loose] + [llength $bounded]}]"
  exit 1
}

# ----------------------------------------------------------------------------
# Slack by kind of path
# ----------------------------------------------------------------------------
# A pin belongs to the partition instance that its name starts with, else to the top.
# Flat, a path is inside a partition, crossing between levels, or in the top, where
# paths from or to the top's ports are told apart from those between its registers.
# The partition alone has internal and port paths, and the top alone counts paths
# that start or end at a partition's pins as crossing.
proc owner {pin} {
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> head] && [info exists ::partition($head)]} { return $head }
  if {[get_property $pin is_port]} { return port }
  return top
}

proc path_kind {from to} {
  set a [owner $from]
  set b [owner $to]
  set ports [expr {"port" in [list $a $b]}]
  if {$::step eq "part"} { return [expr {$ports ? "port" : "inside"}] }
  if {[info exists ::partition($a)] || [info exists ::partition($b)]} {
    if {$::step eq "top" || $a ne $b} { return crossing }
    return inside
  }
  return [expr {$ports ? "port" : "top"}]
}

# Worst slack, failing ends and the ten worst paths of each kind, one path an endpoint
proc sweep {delay} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set from  [get_property $end startpoint]
    set to    [get_property $end endpoint]
    set slack [get_property $end slack]
    set kinds [list all [path_kind $from $to]]
    if {[info exists ::partition([owner $to])] && [lindex $kinds 1] eq "inside"} { lappend kinds [owner $to] }
    foreach kind $kinds {
      dict lappend found $kind [list $slack [get_full_name $from] [get_full_name $to]]
    }
  }
  set figures [dict create]
  dict for {kind paths} $found {
    set paths [lsort -real -index 0 $paths]
    set failing 0
    foreach path $paths { if {[lindex $path 0] < 0} { incr failing } else break }
    dict set figures $kind [list [lindex $paths 0 0] $failing [llength $paths] [lrange $paths 0 9]]
  }
  return $figures
}

set figures [dict create]
foreach {check delay} {setup max hold min} {
  dict set figures $check [sweep $delay]
}

# Paths across the partitions' pins, found through the pins themselves
if {$step eq "flat"} {
  set boundary {}
  foreach name $partitions {
    lappend boundary {*}[get_pins $name/*]
  }
  foreach {check delay} {setup max hold min} {
    set paths {}
    foreach end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    set paths [lrange [lsort -real -index 0 $paths] 0 9]
    if {![llength $paths]} continue
    set failing [llength [lmap path $paths { expr {[lindex $path 0] < 0 ? 1 : [continue]} }]]
    set total   [llength $paths]
    if {[dict exists $figures $check crossing]} {
      lassign [dict get $figures $check crossing] worst failing total
      if {[lindex $paths 0 0] >= $worst} continue
    }
    dict set figures $check crossing [list [lindex $paths 0 0] $failing $total $paths]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers, by level
# ----------------------------------------------------------------------------
# Earliest early and latest late arrival at rising-edge register clock pins, derates
# in and no common-path credit. The top alone also gives the partitions' clock pins.
set latency [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [all_registers -clock_pins -clock $clock]
  foreach name $partitions {
    if {$step eq "top"} { lappend sinks {*}[get_pins -quiet $name/* -filter "is_clock == 1"] }
  }
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    set group [owner $pin]
    if {$group eq "port"} continue
    if {$step eq "part"} { set group partition }
    if {$step eq "top" && [info exists partition($group)]} { set group partition_pins }
    foreach key [list $group [expr {[info exists partition($group)] ? "partitions" : ""}]] {
      if {$key eq ""} continue
      if {[dict exists $latency $clock_name $key]} {
        lassign [dict get $latency $clock_name $key] low high count
        dict set latency $clock_name $key [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
      } else {
        dict set latency $clock_name $key [list $early $late 1]
      }
    }
  }
}

# Mean arrival that the port budgets count from. Flat, the partitions' registers join
# the mean, so the top's port paths move against the top alone by the difference.
set means [dict create]
foreach clock [all_clocks] {
  if {![catch {mean_clock_arrival [get_name $clock]} mean]} { dict set means [get_name $clock] $mean }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# One line a figure, read back by the flat session of the same mode and corner
set out [open $report.txt w]
puts $out [list session $session]
foreach check {setup hold} {
  dict for {kind values} [dict get $figures $check] {
    puts $out [list slack $check $kind {*}[lrange $values 0 2]]
  }
}
dict for {clock groups} $latency {
  dict for {group values} $groups {
    puts $out [list latency $clock $group {*}$values]
  }
}
dict for {clock mean} $means {
  puts $out [list mean $clock $mean]
}
puts $out [list annotation $annotation_ok $unannotated $partial]
puts $out [list unconstrained [llength $loose] [llength $bounded]]
close $out

# Worst paths in full, crossing paths first
set out [open $report.rpt w]
puts $out "Worst paths, $session\n"
foreach check {setup hold} {
  dict for {kind values} [dict get $figures $check] {
    puts $out "$check, $kind: worst [format %.1f [lindex $values 0]] ps, [lindex $values 1] of [lindex $values 2] ends failing"
    foreach path [lindex $values 3] {
      puts $out [format "  %9.1f  %s -> %s" {*}$path]
    }
  }
}
close $out
if {$step eq "flat"} {
  report_checks -through $boundary -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report.rpt
  report_checks -through $boundary -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report.rpt
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report.rpt

foreach check {setup hold} {
  lassign [dict get $figures $check all] worst failing total
  puts [format "%s %s: worst %.1f ps, %d of %d ends failing" $session $check $worst $failing $total]
}
if {[llength $bounded]} { puts "$session: [llength $bounded] endpoints bounded only by set_max_delay: [join $bounded {, }]" }
if {$step ne "flat"} {
  puts "PASS  flat_timing/$session/figures  summary in $report.txt"
  exit
}

# ----------------------------------------------------------------------------
# Comparison with each level alone
# ----------------------------------------------------------------------------
proc read_summary {file} {
  if {![file readable $file]} { return "" }
  set in [open $file]
  set lines [split [string trim [read $in]] \n]
  close $in
  set found [dict create]
  foreach line $lines {
    if {[catch {llength $line}] || [llength $line] < 2} { return "" }
    switch [lindex $line 0] {
      slack   { dict set found slack [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
      latency { dict set found latency [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
      mean    { dict set found mean [lindex $line 1] [lindex $line 2] }
    }
  }
  if {![dict exists $found slack setup all] || ![dict exists $found slack hold all]} { return "" }
  return $found
}

set alone [dict create]
set compare_ok 1
foreach level {part top} {
  set file $out_dir/${level}_${mode}_${corner}.txt
  set summary [read_summary $file]
  if {$summary eq ""} {
    set compare_ok 0
    set compare_text "summary of the $level alone missing or unread: $file"
  } else {
    dict set alone $level $summary
  }
}

proc slack_of {figures check kind} {
  if {![dict exists $figures slack $check $kind]} { return "" }
  lindex [dict get $figures slack $check $kind] 0
}
proc cell {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set flat_figures [read_summary $report.txt]
set out [open $report.compare w]
if {$compare_ok} {
  puts $out "Flat against each level alone, $mode mode, $corner, worst slack in ps"
  puts $out [format "%-6s %-22s %10s %10s %10s %10s" check "paths" flat "top alone" "part alone" "flat - alone"]
  foreach check {setup hold} {
    foreach {kind label top_kind part_kind} {all "all" all all top "top registers" top "" port "top ports" port "" \
        crossing "across the boundary" crossing port inside "inside a partition" "" inside} {
      set flat [slack_of $flat_figures $check $kind]
      set top  [expr {$top_kind eq "" ? "" : [slack_of [dict get $alone top] $check $top_kind]}]
      set part [expr {$part_kind eq "" ? "" : [slack_of [dict get $alone part] $check $part_kind]}]
      set reference [expr {$kind eq "inside" ? $part : $top}]
      set delta [expr {$flat eq "" || $reference eq "" ? "" : $flat - $reference}]
      puts $out [format "%-6s %-22s %10s %10s %10s %10s" $check $label [cell $flat] [cell $top] [cell $part] [cell $delta]]
    }
    foreach name $partitions {
      set flat [slack_of $flat_figures $check $name]
      set part [slack_of [dict get $alone part] $check inside]
      set delta [expr {$flat eq "" || $part eq "" ? "" : $flat - $part}]
      puts $out [format "%-6s %-22s %10s %10s %10s %10s" $check "inside $name" [cell $flat] - [cell $part] [cell $delta]]
    }
  }
  puts $out "\nClock arrival at register clock pins, earliest early to latest late, in ps"
  dict for {clock groups} [dict get $flat_figures latency] {
    dict for {group values} $groups {
      lassign $values low high count
      set alone_text ""
      set level [expr {$group eq "top" ? "top" : "part"}]
      set alone_group [expr {$group eq "top" ? "top" : "partition"}]
      if {[dict exists $alone $level latency $clock $alone_group]} {
        lassign [dict get $alone $level latency $clock $alone_group] alone_low alone_high
        set alone_text [format "alone %.1f to %.1f (spread %.1f)" $alone_low $alone_high [expr {$alone_high - $alone_low}]]
      }
      puts $out [format "%-9s %-11s %7.1f to %7.1f (spread %6.1f) over %6d pins   %s" $clock $group $low $high [expr {$high - $low}] $count $alone_text]
    }
  }
  if {[dict exists $flat_figures mean]} {
    puts $out "\nMean arrival that the port budgets count from, in ps"
    dict for {clock mean} [dict get $flat_figures mean] {
      set alone_text ""
      foreach level {top part} {
        if {[dict exists $alone $level mean $clock]} { append alone_text [format ", %s alone %.1f" $level [dict get $alone $level mean $clock]] }
      }
      puts $out [format "%-9s flat %.1f%s" $clock $mean $alone_text]
    }
  }
  set compare_text "flat against both levels alone in $report.compare"
}
close $out
if {[file size $report.compare]} {
  set in [open $report.compare]
  puts [read $in]
  close $in
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Negative slack fails unless signoff/pending lists it under flat_timing/MODE/CORNER/CHECK,
# and a listed row whose miss has gone fails too, so that the list stays current.
set pending {}
if {[file readable $::env(FLAT_PENDING)]} {
  set in [open $::env(FLAT_PENDING)]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend pending [lindex [split $line] 0] }
  }
  close $in
}

set failures 0
proc verdict {key ok text} {
  if {$ok} {
    puts "PASS  $key  $text"
  } else {
    puts "FAIL  $key  $text"
    incr ::failures
  }
}

foreach check {setup hold} {
  set key flat_timing/$mode/$corner/$check
  lassign [dict get $figures $check all] worst failing total
  set text [format "worst %.1f ps, %d of %d ends failing" $worst $failing $total]
  if {[dict exists $figures $check crossing]} {
    lassign [dict get $figures $check crossing] crossing_worst crossing_failing crossing_total crossing_paths
    append text [format "; across the boundary %.1f ps (%s -> %s)" $crossing_worst {*}[lrange [lindex $crossing_paths 0] 1 2]]
  }
  if {$worst < 0 && $key in $pending} {
    puts "OPEN  $key  $text (listed in signoff/pending)"
  } elseif {$worst >= 0 && $key in $pending} {
    verdict $key 0 "$text, listed in signoff/pending but met, remove the row"
  } else {
    verdict $key [expr {$worst >= 0}] $text
  }
}
verdict flat_timing/$mode/$corner/annotation $annotation_ok $annotation_text
verdict flat_timing/$mode/$corner/constrained [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] unconstrained endpoints, such as [lindex $loose 0]" : "no unconstrained endpoint ([llength $bounded] bounded by set_max_delay alone)"}]
verdict flat_timing/$mode/$corner/compare $compare_ok $compare_text

if {$failures} {
  puts "flat_timing $mode $corner: $failures checks failed"
  exit 1
}
puts "flat_timing $mode $corner: all checks passed"
