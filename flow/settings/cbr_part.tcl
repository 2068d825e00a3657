# ============================================================================
# cbr_part.tcl  Partition settings for every stage
# ============================================================================

set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set settings(top)         cbr_part
set settings(sdc)         constraints/cbr_part.func.sdc
set settings(macro_lefs)  [list $kit_lef/fakeram_256x128.lef $kit_lef/fakeram_256x64.lef $kit_lef/fakeregfile_64x64.lef]
set settings(macro_libs)  [list $kit_lib/fakeram_256x128.lib $kit_lib/fakeram_256x64.lib $kit_lib/fakeregfile_64x64.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline holds the synthesized cells and the macros at 63%. Its height over width
# follows the planned 125 by 270 um: one SRAM column of 84 um, with the lane pipelines
# and pin registers above it.
set settings(utilization)    0.63
set settings(aspect)         0.463
set settings(core_margin)    1.08
set settings(site)           asap7sc7p5t
set settings(tap_cell)       TAPCELL_ASAP7_75t_L
set settings(tap_distance)   25
set settings(macro_halo)     2.0

# Utilization that the placed design must keep, with scan, buffers and repair
set settings(check_utilization) {0.55 0.75}

# Sub-bank SRAM placement
# Each pair faces its pins into a channel that holds the SRAM-side registers and the
# hold buffers of about 140 inputs an SRAM.
set settings(sram_channel)   14.0
set settings(pair_gap)       1.08

# The count register file sits in the middle, this far below the pin edge
set settings(counts_depth)   14.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set settings(place_density)  0.60
set settings(cell_padding)   0
set settings(place_routability) {-routability_driven -routability_target_rc_metric 0.9}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All signal pins are on the north edge, on M5. Each group is placed between two
# fractions of the die width: merges toward the west end, counts, free lines, status,
# reset and scan in the middle, fetches, returns, lane slots and decrements to the east.
set settings(pin_layer)      M5
set settings(pin_layer_hor)  M4
set settings(pin_spacing)    2
set settings(pin_groups) {
  {top 0.02 0.47 {mq_*}}
  {top 0.47 0.56 {clk rst_n scan_en scan_in* scan_out* ri_* fl_* st_*}}
  {top 0.56 0.98 {rd_* fq_* lb_* fr_*}}
}

# ----------------------------------------------------------------------------
# Routing and supply
# ----------------------------------------------------------------------------
set settings(signal_layers)  M2-M6
set settings(clock_layers)   M4-M6
set settings(supply_pins)    {M5 M6}

# Global route: capacity held back on each layer, and the rounds against overflow. The
# kit has no antenna rules and no diode cell.
set settings(route_adjustments) {M2-M3 0.1 M4 0.0 M5 0.1 M6 0.0}
set settings(route_iterations)  100
set settings(antenna_diode)     {}

# Detailed route and fill
# The fill must match each gap's threshold implant, so every flavour is offered.
set settings(route_seed)        1
set settings(fill_cells)        {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend settings(fill_cells) ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# The tree is built to the 60 ps clock slew limit at the slow corner, with buffers
# only, so that the SRAMs can be hung on any of its nets. Skew stays within 30 ps, the
# bound on port registers. Hold is repaired at both corners with 5 ps in hand, what
# flat timing across the levels costs a partition's paths. After detailed routing a
# scan input path came out 3.8 ps short at the fast corner, and 10 ps in hand left it
# no better (runs R6, R7).
set settings(corners)          {SS FF}
set settings(clock_buffers)    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set settings(clock_root)       BUFx16f_ASAP7_75t_SL
set settings(clock_slew)       60
set settings(clock_slew_aim)   0.75
set settings(clock_skew)       30
set settings(clock_wire_layer) M5
set settings(hold_margin)      5

# Port buffers stay through every repair. With the fetch fence and the scheduler's
# later write slots in the netlist, a setup repair put an inverter pair in place of
# the buffer of mq_data[474].
set settings(keep_port_buffers) 1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Eight chains on the one clock. Registers whose name matches the expression first_stage
# are the first stages of synchronizers and never end a chain.
set settings(chains)         {clk 8}
set settings(scan_in)        {scan_in[%d]}
set settings(scan_out)       {scan_out[%d]}
set settings(first_stage)    {sync\.stage\\?\[0\\?\]}

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------
# Lane 0 fills the west half and lane 1 the east half. From the west edge: lane 0's data
# SRAMs in two facing pairs, the two check SRAMs facing each other across the middle
# channel, then lane 1's data pairs up to the east edge. All stand on the south edge
# with their pins (all on one side) toward a channel.
proc lane_of {name} {
  if {[regexp {lane[^0-9]*([0-9])} $name -> lane]} { return $lane }
  return 0
}

proc macro_plan {core} {
  global settings
  lassign $core x0 y0 x1 y1
  set channel $settings(sram_channel)
  set gap     $settings(pair_gap)

  # SRAMs by kind and lane
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set kind [[$inst getMaster] getName]
    lappend found($kind,[lane_of [$inst getName]]) $inst
  }
  set width [[[lindex $found(fakeram_256x128,0) 0] getMaster] getWidth]
  set width [ord::dbu_to_microns $width]

  set plan {}

  # Lane 0 data pairs, from the west edge
  set x $x0
  set data [lsort -command compare_names $found(fakeram_256x128,0)]
  foreach {west east} $data {
    lappend plan [list $west $x $y0 MY]
    lappend plan [list $east [expr {$x + $width + $channel}] $y0 R0]
    set x [expr {$x + 2 * $width + $channel + $gap}]
  }

  # Lane 1 data pairs, from the east edge
  if {[info exists found(fakeram_256x128,1)]} {
    set x [expr {$x1 - 2 * $width - $channel}]
    set data [lsort -decreasing -command compare_names $found(fakeram_256x128,1)]
    foreach {east west} $data {
      lappend plan [list $west $x $y0 MY]
      lappend plan [list $east [expr {$x + $width + $channel}] $y0 R0]
      set x [expr {$x - 2 * $width - $channel - $gap}]
    }
  }

  # Check SRAMs facing each other across the middle
  set middle [expr {($x0 + $x1) / 2}]
  set check0 [lindex $found(fakeram_256x64,0) 0]
  if {[info exists found(fakeram_256x64,1)]} {
    set check1 [lindex $found(fakeram_256x64,1) 0]
    lappend plan [list $check0 [expr {$middle - $channel / 2 - $width}] $y0 MY]
    lappend plan [list $check1 [expr {$middle + $channel / 2}] $y0 R0]
  } else {
    lappend plan [list $check0 [expr {$middle - $width}] $y0 MY]
  }

  # Count register file in the middle, below the command pins
  set counts [lindex $found(fakeregfile_64x64,0) 0]
  set height [ord::dbu_to_microns [[$counts getMaster] getHeight]]
  set counts_width [ord::dbu_to_microns [[$counts getMaster] getWidth]]
  lappend plan [list $counts [expr {$middle - $counts_width / 2}] [expr {$y1 - $settings(counts_depth) - $height}] R0]

  return $plan
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# No region: the lanes find their places between their SRAMs and the pins
proc level_regions {core} {
  return {}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 straps across the rows, M6 straps over them; the SRAMs' M4
# rails join M5 straps of their own. The top reaches the M6 straps from M7.
proc define_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $::settings(supply_pins)
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The SRAMs get M5 straps of their own at 2.16 um, joined to their M4 rails and to
  # the M6 straps. With the core straps alone the 8.4 um wide count register file met
  # one or two VDD straps and dropped 1.51% (limit 1%, run R5).
  define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
