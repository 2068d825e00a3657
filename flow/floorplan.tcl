# ============================================================================
# floorplan.tcl  Outline, macros, keep-outs, taps and pins
# ============================================================================

source flow/common.tcl

# Netlist
read_physical
read_timing SS
read_verilog $build_dir/1_synth.v
link_design $settings(top)
tool_settings
bar_cells
read_constraints
set_wire_values

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Sized from the synthesized cells and macros at the planned utilization, unless the
# level derives its outline otherwise.
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row    0.27
set column 0.054
set margin $settings(core_margin)
if {[info commands level_outline] ne ""} {
  lassign [level_outline] die_width die_height
} else {
  set core_area   [expr {($cell_area + $macro_area) / $settings(utilization)}]
  set core_width  [expr {sqrt($core_area / $settings(aspect))}]
  set core_height [expr {$core_area / $core_width}]
  set die_width   [expr {ceil(($core_width + 2 * $margin) / $column) * $column}]
  set die_height  [expr {ceil(($core_height + 2 * $margin) / $row) * $row}]
}
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $settings(site) -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal $settings(signal_layers) -clock $settings(clock_layers)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
foreach entry [macro_plan [ord::get_core_area]] {
  lassign $entry inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The registers of each listed unit are held inside their region, and their logic
# follows them.
foreach entry [level_regions [ord::get_core_area]] {
  lassign $entry name x0 y0 x1 y1 patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Region %s: %d instances in (%.1f %.1f) (%.1f %.1f)" $name $members $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# The halo keeps rows, and so cells, off the macro edges, where the supply straps land
# and the pins need room to escape.
set halo $settings(macro_halo)
tapcell -distance $settings(tap_distance) -tapcell_master $settings(tap_cell) \
  -endcap_master $settings(tap_cell) -halo_width_x $halo -halo_width_y $halo

# Soft placement blockages that the level asks for, set after the taps so that the
# rows stay whole. Global placement keeps cells out of them; legalization and repair
# may still use them.
if {[info commands level_blockages] ne ""} {
  foreach box [level_blockages] {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
    puts [format "Soft placement blockage (%.1f %.1f) (%.1f %.1f)" $x0 $y0 $x1 $y1]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}

set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
foreach group $settings(pin_groups) {
  lassign $group edge from to patterns
  set length [expr {$edge in {top bottom} ? $width : $height}]
  set_io_pin_constraint -pin_names [port_names $patterns] \
    -region $edge:[format %.2f [expr {$from * $length}]]-[format %.2f [expr {$to * $length}]]
}
place_pins -hor_layers $settings(pin_layer_hor) -ver_layers $settings(pin_layer) \
  -min_distance $settings(pin_spacing) -min_distance_in_tracks

save_stage 2_floorplan
report_design_area
