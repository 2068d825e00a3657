# ============================================================================
# synth.tcl  Synthesis of one level for the slow corner
# ============================================================================

# Run settings from make
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set top       [setting SYNTH_TOP]
set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS [file dirname $netlist]]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 1]

# Slow-corner libraries
# LVT comes first and sets the units. RVT holds the clock gate that the wrapper names, and
# SLVT is left to the synthesis cost, whose share is counted after placement.
set libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
  lappend libs $lib_dir/$macro.lib
}
lappend libs {*}[setting SYNTH_EXTRA_LIBS]

# Barred cells
# DFFHQx4 has no scan twin, asynchronous and falling-edge flops have none either, and
# scan flops and clock gates come only from the scan step and the wrapper.
set barred {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFLQ*_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}
read_liberty -dont_use $barred {*}$libs
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Register rules
# Registers keep their names and their polarity, so the RTL check and the scan swap find
# every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Sources
set options {}
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl -top $top -language 1364-2005 {*}$options {*}[setting SYNTH_FILES]
link_design

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Clock gates
# An always-enabled gate would otherwise be dropped, and its registers lose their gate.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# Build
set build_options {}
if {[setting SYNTH_STAGES] ne ""} { lappend build_options -stages [setting SYNTH_STAGES] }
synthesize -effort [setting SYNTH_EFFORT medium] {*}$build_options

# Results
report_results                 > $reports/synth_results.rpt
report_cell_usage              > $reports/synth_cells.rpt
report_checks -path_count 20   > $reports/synth_paths.rpt
write_netlist $netlist
