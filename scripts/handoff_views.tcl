# ============================================================================
# handoff_views.tcl  Parasitics and effective constraints for integration
# ============================================================================

source flow/common.tcl

set step $::env(HANDOFF_STEP)

proc need {args} {
  foreach file $args {
    if {![file readable $file]} {
      puts "FAIL  handoff/files  missing $file"
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules for every corner, so each corner's session
# extracts the same parasitics. The views check compares the corners' files.
if {$step eq "extract"} {
  need $::env(HANDOFF_DB)
  read_db $::env(HANDOFF_DB)
  extract_wires
  write_spef $::env(HANDOFF_SPEF)
  puts "PASS  handoff/$level/$::env(HANDOFF_CORNER)/extract  $::env(HANDOFF_SPEF)"
  exit
}

set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set spef     $::env(HANDOFF_SPEF)
set figures  $::env(HANDOFF_FIGURES)
set session  $level/$mode/$corner

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The top reads the partition by the hand-off's own abstract and timing view.
set lefs [lsearch -all -inline -not $settings(macro_lefs) */cbr_part.lef]
set libs [lsearch -all -inline -not $settings(macro_libs) */cbr_part_*]
if {$level eq "cbr_top"} {
  lappend lefs $::env(HANDOFF_PART_LEF)
  lappend libs $::env(HANDOFF_PART_LIB)
}
set settings(macro_lefs) $lefs
set settings(macro_libs) $libs
need $spef {*}$lefs {*}[string map [list %CORNER% $corner] $libs]

# Slack, annotation and unconstrained endpoints of the session, as a dictionary
proc session_figures {} {
  set found [dict create]
  dict set found setup     [format %.2f [worst_slack -max]]
  dict set found setup_tns [format %.2f [total_negative_slack -max]]
  dict set found hold      [format %.2f [worst_slack -min]]
  dict set found hold_tns  [format %.2f [total_negative_slack -min]]

  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL  handoff/$::session/annotation  report unread: [string range $text 0 200]"
    exit 1
  }
  dict set found unannotated $unannotated
  dict set found partial     $partial

  with_output_to_variable text {check_setup -unconstrained_endpoints}
  set unconstrained 0
  foreach {match count} [regexp -all -inline {There (?:are|is) (\d+) unconstrained endpoints?} $text] {
    incr unconstrained $count
  }
  dict set found unconstrained $unconstrained
  return $found
}

# Constraints of the sign-off mode, as flat timing reads them
proc read_mode_constraints {files} {
  set ::clock_tree_built 1
  foreach {variable value} [list SIGNOFF_MODE $::mode SIGNOFF_CORNER $::corner \
      SIGNOFF_ROLE [expr {$::corner eq "FF" ? "fast" : "slow"}]] {
    set ::$variable $value
    set ::env($variable) $value
  }
  foreach file $files {
    read_sdc $file
  }
}

# ----------------------------------------------------------------------------
# Effective constraints from the final database
# ----------------------------------------------------------------------------
# The committed constraints source the sign-off helper, which places the port delays
# at the registers' mean clock arrival. Written out, each delay names the register
# clock pin nearest that mean, so integration reads them without the helper.
if {$step eq "constraints"} {
  set sources $::env(HANDOFF_SDC)
  need $::env(HANDOFF_DB) {*}$sources
  read_db $::env(HANDOFF_DB)
  read_timing $corner
  read_spef $spef
  read_mode_constraints $sources
  set_propagated_clock [all_clocks]

  # Loads set after the parasitics count only once these are read again
  read_spef $spef

  set found [session_figures]
  set out [open $figures w]
  puts $out $found
  close $out
  write_sdc $::env(HANDOFF_OUTPUT_SDC)
  puts "PASS  handoff/$session/constraints  $::env(HANDOFF_OUTPUT_SDC) ($found)"
  exit
}

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------
# The hand-off netlist, parasitics and effective constraints must give the figures
# that the final database gave with the committed constraints.
if {$step eq "reread"} {
  set netlist $::env(HANDOFF_NETLIST)
  set constraints $::env(HANDOFF_OUTPUT_SDC)
  need $netlist $constraints $figures
  read_physical
  read_timing $corner
  read_verilog $netlist
  link_design $settings(top)
  read_spef $spef
  read_sdc $constraints
  read_spef $spef

  set in [open $figures]
  set expected [string trim [read $in]]
  close $in
  set found [session_figures]
  set failures 0
  foreach {key value} $expected {
    if {![dict exists $found $key]} {
      puts "FAIL  handoff/$session/$key  no figure read back"
      incr failures
      continue
    }
    set back [dict get $found $key]
    set limit [expr {[string match *tns $key] ? 0.5 : 0.05}]
    if {abs($back - $value) > $limit} {
      puts "FAIL  handoff/$session/$key  $back read back, $value from the database"
      incr failures
    } else {
      puts "PASS  handoff/$session/$key  $back read back, $value from the database"
    }
  }
  if {[dict get $found partial] != 0} {
    puts "FAIL  handoff/$session/annotation  [dict get $found partial] drivers partly without parasitics"
    incr failures
  }
  if {$failures} {
    puts "handoff $session: $failures figures differ"
    exit 1
  }
  puts "handoff $session: every figure read back"
  exit
}

puts "FAIL  handoff/step  unknown step $step"
exit 1
