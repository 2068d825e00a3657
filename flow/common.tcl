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

# One corner: SS, TT or FF
proc read_timing {{corner SS}} {
  global lib_dir vt_tags
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz] {
        # The kit ships a second SIMPLE view of RVT at FF; the older one matches the others
        if {[string match *_250407.lib.gz $file]} continue
        read_liberty $file
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $::settings(macro_libs) {
    read_liberty [string map [list %CORNER% $corner] $macro]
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
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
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
proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  read_timing SS
  bar_cells
  read_constraints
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
proc report_stage {name} {
  global build_dir
  set file $build_dir/reports/$name.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file

  # Cells, threshold mix and utilization
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set core [[ord::get_db_block] getCoreArea]
  set utilization [expr {100.0 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells, SLVT %.1f%%, utilization %.1f%%" \
    $name [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells [expr {100.0 * $slvt / $cells}] $utilization]
  puts $summary
  set out [open $file a]
  puts $out $summary
  close $out
}
