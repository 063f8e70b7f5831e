set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]
source $root_dir/flow/common/platform.tcl
source $root_dir/flow/common/scan.tcl

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design hbm_tile
set build_dir [setting_from_env TILE_BUILD $root_dir/build/hbm_tile]
set netlist [setting_from_env TILE_NETLIST $build_dir/synth/hbm_tile.v]
set sdc_file [setting_from_env TILE_SDC $root_dir/constraints/hbm_tile.sdc]

set_thread_count 4

# floorplan
# planned at the RTL freeze, and kept as the outline below
set core_utilization 0.54
set core_aspect 1.7
set core_sites 1467
set core_rows 499
set core_margin 1.08
set tap_distance 25

# pins
set pin_layer_vertical M3
set pin_layer_horizontal M4

# power grid
set grid_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62
set band_fill 0.6

# scan
set scan_enable scan_en
set scan_chains {clk_core {0 1} clk_phy {2 3}}

# optimization
# The tile's goal is power, and setup at SS has slack to spare, so placement
# and the repairs may give slack beyond the target to power.
proc set_tile_optimization {} {
  set hook [file join $::root_dir tools/hooks/tile_optimize.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}
