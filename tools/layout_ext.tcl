# =============================================================================
# layout_ext.tcl  Layout tool commands beyond OpenROAD's, by flow name
# =============================================================================
# The flow calls these names; another layout tool supplies its own file.

# wiring faults (opens, dangling wires) of the routed design, as a count
proc layout_wiring_faults {} {
  return [check_wiring]
}

# timing repair on extracted wires of a routed design, routing its new cells
proc layout_repair_routed {args} {
  repair_routed_timing {*}$args
}

# wire estimates: the platform's wire values, or the foretold extraction
proc layout_estimates_plain {} {
  set_estimate_model openroad
}
proc layout_estimates_forecast {} {
  set_estimate_model forecast
}

# routing layers of the given nets
proc layout_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# no buffering against crosstalk during repair
proc layout_no_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# repair closes every end within reach where some cannot meet
proc layout_close_reachable {} {
  set_opt_config -close_reachable 1
}

# GDS streamed from the database with the given cell views
proc layout_write_gds {args} {
  write_gds {*}$args
}
