source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_platform_lefs
read_platform_libraries {slow fast}
read_db $build_dir/place/$design.odb
set ::sdc_mode layout
read_sdc $sdc_file
set_platform_rc
set_platform_dont_use
set_tile_optimization
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/cts

# The platform's clock wire estimate is more than twice the resistance of
# M5, where the trunks run, and would push the tree towards larger cells.
set_wire_rc -clock -layer M5

# port buffers
# Every signal port gets a buffer of its own before the repairs, which keep
# them. Without one, a port that meets a register or gate directly fails the
# sign-off rule that each switching port has a buffer.
buffer_ports -inputs -outputs
detailed_placement

# Repairs take out buffers that they find of no use, and hold repair sizes
# buffers into delay cells, port buffers too. Each port keeps its net and
# its buffer as they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_phy}} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# clock tree
set hook [file join $root_dir tools/hooks/tile_cts.tcl]
if {[file exists $hook]} {
  source $hook
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30
}

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup
with_hold_cells {repair_hold $hold_margin}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $build_dir/cts/6_cts.rpt

write_db $build_dir/cts/$design.odb
