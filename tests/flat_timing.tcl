source [file join [file dirname [file dirname [file normalize [info script]]]] flow/common/platform.tcl]

set corner $::env(FLAT_CORNER)
set spef_corner [dict get {slow SS fast FF typical TT} $corner]
set strip_out $::env(FLAT_STRIP)
set tile_out $::env(FLAT_TILE)

# every tile instance as its own netlist under the strip's
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $tile_out/layout/final.v
read_verilog $strip_out/layout/final.v
link_design hbm_strip

# parasitics of the top and of each tile instance
read_spef $strip_out/parasitics/$spef_corner.spef
set tiles [get_cells -filter "ref_name == hbm_tile" *]
if {[llength $tiles] != 8} {
  puts "FLAT FAIL: [llength $tiles] tile instances linked, 8 expected"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_out/parasitics/$spef_corner.spef
}

# the strip's constraints with the clock tree built
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints/hbm_strip.sdc]

# The tile's crossings keep the bounds of its own constraints, because the strip's
# constraints have no clk_phy register of their own to name.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_phy] -to [get_clocks clk_core]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_phy]
set_false_path -hold -from [get_clocks clk_phy] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_phy]
set_propagated_clock [all_clocks]

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
puts [format "flat %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]

set failed [expr {($corner eq "slow" && $setup < 0) || ($corner eq "fast" && $hold < 0) || $setup < 0 || $hold < 0}]
if {$failed} {
  puts "FLAT FAIL: negative slack at the $corner corner"
  exit 1
}
puts "FLAT PASS: $corner corner"
