# ============================================================================
# cbr_top.tcl  Top-level settings for every stage
# ============================================================================

set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views   build/cbr_part/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are hard macros, read by their abstract and one timing view a corner.
set settings(top)         cbr_top
set settings(sdc)         constraints/cbr_top.func.sdc
set settings(macro_lefs)  [list $kit_lef/fakeram_256x64.lef $kit_lef/fakeram7_64x28.lef $views/cbr_part.lef]
set settings(macro_libs)  [list $kit_lib/fakeram_256x64.lib $kit_lib/fakeram7_64x28.lib $views/cbr_part_%CORNER%.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the partition master: two rows of two partitions with 12 um
# channels, a 50 um strip above and below them for the east-west wires, the west
# column (update side) and the east column (fetch side), and a 4 um margin at the
# edges. The width is twice the height, and the east column takes what remains.
set settings(site)           asap7sc7p5t
set settings(tap_cell)       TAPCELL_ASAP7_75t_L
set settings(tap_distance)   25
set settings(macro_halo)     2.0
set settings(core_margin)    4.05
set settings(strip)          50.0
set settings(channel)        12.0
set settings(west_column)    40.0

proc partition_size {} {
  set master [[ord::get_db] findMaster cbr_part]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc level_outline {} {
  global settings
  lassign [partition_size] width height
  set die_height [expr {2 * $settings(strip) + 2 * $height + $settings(channel)}]
  set die_width  [expr {2 * $die_height}]
  list [expr {ceil($die_width / 0.054) * 0.054}] [expr {ceil($die_height / 0.27) * 0.27}]
}

# Utilization that the placed design must keep. The top's cells are few beside the
# partitions and the strips, which the outline must hold.
set settings(check_utilization) {0.30 0.75}

# Map SRAM placement
# Two facing columns of four in the east column, MY to the west and R0 to the east,
# with the bank arbiters and entry select in the channel between them. Banks that
# feed the north partitions (0, 1, 4, 5) stand in the north half.
set settings(sram_channel)   14.0
set settings(map_inset)      6.0
set settings(map_gap)        2.0
set settings(tracker_gap)    6.0
set settings(map_rows) {
  {0 1}
  {4 5}
  {6 7}
  {2 3}
}

# Fetch side
# The fetch ports and the crossbar keep to a band along the east edge, beside the
# fetch pins, so that the request and return registers stand at the pins, which leave
# them 260 ps. The return buses of the partitions meet there.
set settings(fetch_units) {u_fetch_port0.* u_fetch_port1.* u_crossbar.*}
set settings(fetch_band)  30.0

proc level_regions {core} {
  global settings
  lassign $core x0 y0 x1 y1
  set span [expr {$y1 - $y0}]
  list [list fetch [expr {$x1 - $settings(fetch_band)}] [expr {$y0 + 0.25 * $span}] $x1 [expr {$y0 + 0.75 * $span}] \
                   $settings(fetch_units)]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The update side on the west edge, draw done, bind and the fetch ports on the east
# edge with the fetch ports at its middle beside the crossbar, and clocks, resets, the
# register ring and scan on the south edge.
set settings(pin_layer)      {M5 M7}
set settings(pin_layer_hor)  {M4 M6}
set settings(pin_spacing)    2
set settings(pin_groups) {
  {left   0.20 0.80 {upd_* drw_begin_*}}
  {right  0.28 0.72 {fch*}}
  {right  0.74 0.90 {drw_done_* drw_bind_*}}
  {bottom 0.35 0.65 {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in* scan_out*}}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set settings(place_density)  0.50
set settings(cell_padding)   0

# ----------------------------------------------------------------------------
# Routing and supply
# ----------------------------------------------------------------------------
set settings(signal_layers)  M2-M7
set settings(clock_layers)   M4-M7
set settings(supply_pins)    {M9}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains take scan_in[7:0] and scan_out[7:0]; the partitions' chains
# pass through the other bits. The ring_clk domain has a chain of its own.
set settings(chains)         {clk 7 ring_clk 1}
set settings(scan_in)        {scan_in[%d]}
set settings(scan_out)       {scan_out[%d]}
set settings(first_stage)    {sync\.stage\\?\[0\\?\]}

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------
proc bank_of {name} {
  if {[regexp {g_bank\\?\[([0-9])} $name -> bank]} { return $bank }
  error "no bank number in $name"
}

proc macro_plan {core} {
  global settings
  lassign $core x0 y0 x1 y1
  lassign [partition_size] part_width part_height
  set block [ord::get_db_block]
  set plan {}

  # Partitions
  set west  [expr {$x0 + $settings(west_column) + $settings(channel)}]
  set east  [expr {$west + $part_width + $settings(channel)}]
  set south [expr {$y0 + $settings(strip) - $settings(core_margin)}]
  set north [expr {$south + $part_height + $settings(channel)}]
  foreach {name x y orient} [list u_part0 $west $north R0 u_part1 $east $north R0 \
                                  u_part2 $west $south MX u_part3 $east $south MX] {
    set inst [lindex [lmap candidate [$block getInsts] { expr {[string match *$name [$candidate getName]] && [[$candidate getMaster] getName] eq "cbr_part" ? $candidate : [continue]} }] 0]
    if {$inst eq ""} { error "no partition $name" }
    lappend plan [list $inst $x $y $orient]
  }

  # Map SRAMs
  set map_x [expr {$east + $part_width + $settings(channel) + $settings(map_inset)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set bank([bank_of [$inst getName]]) $inst }
  }
  set master [[ord::get_db] findMaster fakeram_256x64]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set gap    $settings(map_gap)
  set rows   [llength $settings(map_rows)]
  set total  [expr {$rows * $height + ($rows - 1) * $gap}]
  set middle [expr {($y0 + $y1) / 2}]
  set y [expr {$middle + $total / 2 - $height}]
  foreach row $settings(map_rows) {
    lassign $row left right
    lappend plan [list $bank($left)  $map_x $y MY]
    lappend plan [list $bank($right) [expr {$map_x + $width + $settings(sram_channel)}] $y R0]
    set y [expr {$y - $height - $gap}]
  }

  # Tracker SRAMs, north of the map
  set y [expr {$middle + $total / 2 + $settings(tracker_gap)}]
  foreach inst [lsort -command compare_names [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram7_64x28" ? $inst : [continue]} }]] {
    lappend plan [list $inst $map_x $y R0]
    set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $settings(tracker_gap)}]
  }
  return $plan
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and M5 and M6 straps in the columns and strips, M7 straps over the
# whole die that land on the partitions' M6 straps, and an M8 and M9 mesh fed at the
# bumps. Via pitches between M6 and M7 and between M8 and M9 keep the deck's cut
# spacing, which the default arrays break.
proc define_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $::settings(supply_pins)
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -cells {fakeram_256x64 fakeram7_64x28} -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}

  define_pdn_grid -name partition -voltage_domains CORE -macro -orient {R0 MX} \
    -cells {cbr_part} -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}
