# ============================================================================
# pnr_hooks.tcl  Settings of the place-and-route tool's own
# ============================================================================

# Sourced by every layout stage once the design is loaded (flow/common.tcl, proc
# tool_settings).
proc tool_settings {} {
  # No buffers against crosstalk. The repair otherwise sharpens the edges of every net
  # into or over a hardened block, which no limit of the project asks for: at the top it
  # added 40,815 buffers at global route and left an overflow of 64,940 tracks.
  set_signoff_parts -noise_cures 0

  # Price of area against period, for a level whose core has room to spare
  if {[info exists ::settings(area_per_period)]} {
    set_opt_config -area_per_period $::settings(area_per_period) -close_reachable 1
  }

  # Port buffers of a level that asks for them stay through every repair
  if {[info exists ::settings(keep_port_buffers)] && $::settings(keep_port_buffers)} {
    set_opt_config -keep_port_buffers 1
  }
}

# Clock tree on global routes. The tree is built on straight wires, and at the top the
# routes around the partitions, which block M2 to M6, came out longer: at global route
# the latency rose from 561 to 765 ps and the clock slew to 135 ps. The tree is evened
# out again on the routes, to the same slew and skew as it was built.
proc tool_clock_repair {slew skew} {
  repair_clock_tree -max_slew $slew -max_skew $skew
}

# Repair on the final wires. Each round repairs setup, hold and the slew and load
# limits on extracted wires, routes the changed nets and is undone if it lost. On the
# top's routed repair of run T-Y12 it took the failing ends from 141 to 5.
proc tool_routed_repair {setup_margin hold_margin bottom top seed drc_file} {
  global platform
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $seed -output_drc $drc_file]
}
