# ============================================================================
# cbr_top.tcl  Top-level settings for every stage
# ============================================================================

set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Partition views: the abstract, and the timing views of the partition stage that the
# Makefile names for this stage
set views [file dirname $::env(FLOW_BUILD)]/cbr_part/views
set timing_views $views/6_detail_place
if {[info exists ::env(FLOW_PART_VIEWS)]} { set timing_views $::env(FLOW_PART_VIEWS) }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are hard macros, read by their abstract and one timing view a corner.
set settings(top)         cbr_top
set settings(sdc)         constraints/cbr_top.func.sdc
set settings(macro_lefs)  [list $kit_lef/fakeram_256x64.lef $kit_lef/fakeram7_64x28.lef $views/cbr_part.lef]
set settings(macro_libs)  [list $kit_lib/fakeram_256x64.lib $kit_lib/fakeram7_64x28.lib $timing_views/cbr_part_%CORNER%.lib]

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
# them 260 ps. The return buses of the partitions meet there. At 30 um wide its rows
# were full, its leaf clock nets slow and global routing overflowed in it (run T-L).
set settings(fetch_units) {u_fetch_port0.* u_fetch_port1.* u_crossbar.*}
set settings(fetch_band)  40.0
set settings(fetch_span)  {0.18 0.82}

proc level_regions {core} {
  global settings
  lassign $core x0 y0 x1 y1
  set span [expr {$y1 - $y0}]
  lassign $settings(fetch_span) low high
  list [list fetch [expr {$x1 - $settings(fetch_band)}] [expr {$y0 + $low * $span}] $x1 [expr {$y0 + $high * $span}] \
                   $settings(fetch_units)]
}

# Outer corners of the strips
# Where a strip meets the east column, its east-west wires turn north or south around
# the partition's corner, beside the escapes of the partition's last pins. The router
# left its markers there (runs T-V and T-W2) and global routing its overflow. A soft
# blockage beside each outer corner keeps the placer's cells, and so their pins, out
# of that turn: at global route the overflow went from 8 to 1 (runs/top-corners.rst).
set settings(corner_blockage) {8.0 8.0}

proc level_blockages {} {
  global settings
  lassign $settings(corner_blockage) width height
  set block [ord::get_db_block]
  set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cbr_part"} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set x [expr {$x0 + $x1 > 2 * $die_middle ? $x1 : $x0}]
    if {[$inst getOrient] eq "MX"} {
      set y1 [ord::dbu_to_microns [$box yMin]]
      set y0 [expr {$y1 - $height}]
    } else {
      set y0 [ord::dbu_to_microns [$box yMax]]
      set y1 [expr {$y0 + $height}]
    }
    lappend boxes [list [expr {$x - $width}] $y0 [expr {$x + $width}] $y1]
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The update side on the west edge, draw done, bind and the fetch ports on the east
# edge with the fetch ports at its middle beside the crossbar, and clocks, resets, the
# register ring and scan on the south edge. The 1,100 fetch pins take 64% of the east
# edge, as the crossbar band does: on 44% the wires into the band's ends overflowed
# (run T-M).
set settings(pin_layer)      {M5 M7}
set settings(pin_layer_hor)  {M4 M6}
set settings(pin_spacing)    2
set settings(pin_groups) {
  {left   0.20 0.80 {upd_* drw_begin_*}}
  {right  0.18 0.82 {fch*}}
  {right  0.84 0.96 {drw_done_* drw_bind_*}}
  {bottom 0.35 0.65 {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in* scan_out*}}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Placement is routability driven: without it the east column asked for 148% of its
# tracks at global route (run T-I).
set settings(place_density)  0.50
set settings(cell_padding)   0
set settings(place_routability) {-routability_driven -routability_target_rc_metric 0.9}

# ----------------------------------------------------------------------------
# Routing and supply
# ----------------------------------------------------------------------------
set settings(signal_layers)  M2-M7
set settings(clock_layers)   M4-M7
set settings(supply_pins)    {M9}

# Global route: capacity held back on each layer, and the rounds against overflow. The
# strips carry the east-west wires on M4 and M6 and the partitions are crossed on M7,
# so these keep all their tracks; with a tenth held back on every layer the strips
# overflowed (run T-K). The kit has no antenna rules and no diode cell.
set settings(route_adjustments) {M2-M3 0.1 M4 0.0 M5 0.1 M6-M7 0.0}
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
# As in the partition. The partitions' clock pins are sinks whose insertion delay
# their timing views give, so the tree reaches them that much earlier.
set settings(corners)          {SS FF}
set settings(clock_buffers)    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set settings(clock_root)       BUFx16f_ASAP7_75t_SL
set settings(clock_slew)       60
set settings(clock_slew_aim)   0.75
set settings(clock_skew)       30
# The tree builder keeps about 61 ps back for what cells, legalization and routing add
# to the top's tree, so a limit of 30 ps left it no room, and it padded the ungated
# branches to the latest clock gate (latency 366 to 622 ps). With 70 ps the placed
# top's registers were clocked 93 ps earlier on average, and at global route setup went
# from -166.9 to -136.8 ps and hold at FF from -22.8 to +1.1 ps (runs/top-clock.rst).
set settings(clock_tree_skew)  70

# The tree is built with no bound on the distance between its cells, and routed on M6
# and M7 from global route on, whose wires have about 60% of the resistance of M4 and
# M5, so the tree is estimated on M6 (clock_wire_layer below). From T-Y18's placement
# this took the tree's latency at SS from 469-726 ps to 298-537 ps (run T-Y19). The
# floorplan and placement keep clock_layers.
set settings(clock_route_layers) M6-M7

# Widest span of a cluster of sinks under one tree cell, in um. Unbounded, the tree
# builder hung the map bank 0 buffer gate and two tracker gates 100 um apart on one
# leaf, which global route took round u_part1's corner at 225 ps of slew, and the
# routed top read -69.8 ps (run T-Y20-0). At 50 um global route read -65.3 ps in place
# of -126.4 ps, and the routed repair -17.1 ps; 30 and 70 um read -193.3 ps and
# -72.0 ps with 22 tracks over (runs T-Y20a and T-Y20b, runs/top-gates.rst).
set settings(clock_cluster_diameter) 50

# Clock gates whose enable has less than this setup slack after the tree take the SLVT
# cell, whose setup time at SS is about 35 ps against 60 ps for RVT (run T-Y19).
set settings(clock_gate_swap_margin) 10

# Partition clocks later than the balance, in ps. On T-X3 the update data into u_part1
# and u_part3 missed setup by 24 and 25 ps at sign-off. The other paths out of u_part3
# had 114 ps or more, and those out of u_part1 77 ps or more but for its return bus
# (-39 ps), which read +11 ps at global route in run T-Y with the delay. The west
# partitions' inputs missed too (u_part0 -16 ps, u_part2 -43 ps), but their outputs had
# too little to give (scan_out of u_part0 +17 ps, lane busy of u_part2 -14 ps).
set settings(partition_clock_delay) {u_part1 35 u_part3 40}
set settings(clock_wire_layer) M6
set settings(hold_margin)      5

# Routed stages choose the port delays' reference register with their wires extracted
# (load_stage in flow/common.tcl). Doing so from the tree on (run T-Y14) left one track
# of overflow and -21.2 ps at the end. The partition, signed off as run R9, keeps the
# order it was built with.
set settings(reference_on_wires) 1

# Hold margin of the routed repair. Sign-off read -2.2 ps at FF on T-X3 where the flow,
# repairing to no margin, read +0.2 ps.
set settings(routed_hold_margin) 4

# Setup margin of the repair on the final wires. Sign-off read the partition's update
# inputs and the fetch request inputs 10 to 15 ps worse than the flow's own timing of
# the same database (run T-Y12R).
set settings(routed_setup_margin) 20

# Window around each router marker, in um, whose cells' nets the reroute stage routes
# again with the marker's own nets. On T-Y19 the routed repair left 18 markers at the
# north strip's east end beside u_part1, where the strip's east-west wires run at 90%
# of their tracks, and 25 reroutes of the marker nets alone from new guides each left
# 16 to 79 there (runs/top-gates.rst).
set settings(reroute_window) 1.5

# Paths under this setup slack at the end of the reroute stage take SLVT cells. At 10
# ps, sign-off still read a partition return into the crossbar at -0.7 ps (T-Y16).
set settings(swap_setup_margin) 25

# Delay cell at hold ends that the routed repair leaves under its margin
set settings(hold_end_buffer)   BUFx2_ASAP7_75t_R

# Port registers' clock arrival on the routed top (flow/balance.tcl). Sign-off holds
# them within 5% of the period of the mean arrival over all registers. On T-Y20 the
# update ingress of entries 3 and 4 came 28 to 45 ps before that mean at SS and the
# crossbar's return registers 26 to 40 ps after it, by the flow's own extraction. A
# branch whose port registers all come over balance_early ps early at some corner,
# and all stay over balance_room ps early at every corner, gets one delay buffer; a
# leaf buffer with a port register over balance_late ps late gets the next size.
set settings(balance_clock)       clk
set settings(balance_limit_pct)   5.0
set settings(balance_skip_ports)  {rst_n ring_rst_n scan_en}
set settings(balance_early)       28
set settings(balance_room)        18
set settings(balance_late)        28
set settings(balance_delay_cell)  BUFx2_ASAP7_75t_R

# Input paths under this setup slack take SLVT cells and SLVT delay buffers (at most
# port_window_buffers) in the balance stage, and keep this hold slack at FF. Sign-off
# read the worst fetch request input of T-Y20 4.2 ps worse than the flow at SS
# (-13.4 against -9.2 ps) and 0.1 ps better at FF (+2.7 against +2.6 ps).
set settings(port_window_margin)  6
set settings(port_window_hold_margin) 2
set settings(port_window_buffer)  BUFx2_ASAP7_75t_SL
set settings(port_window_buffers) 4

# Threshold mix: SLVT logic cells with this much setup slack on every path go back to
# LVT until SLVT is at most the aim, in percent of the cells (the Vt mix allows 35%).
# T-Y20 ended at 35.9%.
set settings(vt_recover_margin)   100
set settings(vt_slvt_aim)         34.5

# Price of area against period in every repair. With the tool's default the placement
# repair took a miss of over a tenth of the period for out of reach and gave up early,
# with 86,642 um2 of rows free, 5 times the area of the top's cells. At 30 the placed
# top met setup (+6.1 ps, was -8.7 ps on T-X3), and global route read -70.4 ps, TNS
# -7,920 ps and no overflow (was -178.8 ps, -121,825 ps and 5 tracks); 20 gave -80.8
# ps, -15,700 ps and 2 tracks (runs/top-stage.rst).
set settings(area_per_period) 30

# Port buffers stay through every repair. On T-X3 the clock tree stage's hold repair
# replaced the buffers of fch0_req_valid and fch1_req_valid, and the setup repair at
# global route removed what stood in their place.
set settings(keep_port_buffers) 1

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
# The tracker SRAMs draw about 4.8 mW each in 88 um2, and over the core straps alone
# they dropped 36 to 40 mV. Each gets M5 and M6 straps of its own at 1.08 um, which
# the map SRAMs, with room for the east column's wires over them, do without. The M8
# and M9 straps of 2.0 um every 10 um in place of 1.6 um every 25 um took the spread
# drop of the T-W2 layout from 6.00% to 2.44% with the tracker grid (runs/top-grid.rst).
# M6 strap offset
# The partitions' pins stand on M5 at their pin edges, and the top's wires drop from
# them to M4 on the first tracks outside. An M6 strap pair within 0.2 um of the north
# pin edges, and the M5 straps that end on it, left about 450 router violations there
# (run T-R). The pairs are set at the phase of their pitch that keeps them furthest from
# every pin edge.
proc strap_offset {width spacing pitch} {
  set block [ord::get_db_block]
  set y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cbr_part"} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMax]}]
    lappend edges [expr {[ord::dbu_to_microns $edge] - $y0}]
  }
  if {$edges eq ""} { error "no partition pin edges" }
  set low  [expr {-$width / 2}]
  set high [expr {1.5 * $width + $spacing}]
  set best_offset 0.0
  set best_clearance -1.0
  for {set step 0} {$step < round($pitch / 0.009)} {incr step} {
    set offset [expr {$step * 0.009}]
    set clearance $pitch
    foreach edge $edges {
      set phase [expr {fmod($edge - $offset, $pitch)}]
      if {$phase < 0} { set phase [expr {$phase + $pitch}] }
      if {$phase >= $low + $pitch} { set phase [expr {$phase - $pitch}] }
      if {$phase >= $low && $phase <= $high} {
        set distance 0.0
      } else {
        set distance [expr {min($phase - $high, $pitch + $low - $phase)}]
      }
      set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $best_clearance + 1e-6} {
      set best_clearance $clearance
      set best_offset $offset
    }
  }
  puts [format "M6 strap offset %.3f um, %.2f um clear of the partition pin edges" $best_offset $best_clearance]
  return $best_offset
}

proc define_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $::settings(supply_pins)
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset [strap_offset 0.288 0.096 5.4]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.6   -pitch 10.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.6   -pitch 10.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -cells {fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}

  define_pdn_grid -name tracker -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -cells {fakeram7_64x28} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid tracker -layer M5 -width 0.216 -spacing 0.216 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid tracker -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid tracker -layers {M4 M5}
  add_pdn_connect -grid tracker -layers {M5 M6}
  add_pdn_connect -grid tracker -layers {M6 M7} -cut_pitch {0.34 0.08}

  define_pdn_grid -name partition -voltage_domains CORE -macro -orient {R0 MX} \
    -cells {cbr_part} -halo {0 0 0 0}
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Supply bumps stand on the M9 straps, each rail's on the first strap of its own at
# least 50 um east of the last and every 50 um along it, VSS half a pitch from VDD. A
# bump feeds its strap over the 16 um of its pad, so each counts as three feed points
# along the strap; M9 is thin enough that one point a bump overstates the drop.
set settings(bump_layer)  M9
set settings(bump_pitch)  50.0
set settings(bump_points) {-6.0 0.0 6.0}

proc supply_sources {} {
  global settings
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set pitch $settings(bump_pitch)
  set sources {}
  foreach net {VDD VSS} offset {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $settings(bump_layer)} continue
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    set straps [lsort -real -unique $straps]
    set columns {}
    set next [expr {[lindex $straps 0] + $offset * $pitch / 2}]
    foreach x $straps {
      if {$x >= $next - 1e-6} {
        lappend columns $x
        set next [expr {$x + $pitch}]
      }
    }
    set points {}
    foreach x $columns {
      for {set y [expr {$y0 + $pitch / 2 * (1 + $offset)}]} {$y < $y1 - 8.0} {set y [expr {$y + $pitch}]} {
        foreach step $settings(bump_points) {
          lappend points [list $settings(bump_layer) $x [expr {$y + $step}]]
        }
      }
    }
    dict set sources $net $points
  }
  return $sources
}
