# ============================================================================
# pdn.tcl  Power grid of the level
# ============================================================================

source flow/common.tcl
load_stage 2_floorplan

# Grid from the level settings
define_grid
pdngen
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# A level fed at bumps lists them for the drop analysis of sign-off, which includes
# this file; one fed over its block pins has none.
if {[info commands supply_sources] ne ""} {
  set out [open $build_dir/supply_sources.toml w]
  puts $out "\[power\]"
  dict for {net points} [supply_sources] {
    set entries [lmap point $points { format {["%s", %.3f, %.3f]} {*}$point }]
    puts $out "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
    puts "Supply $net: [llength $points] feed points"
  }
  close $out
}

save_stage 3_pdn
