source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common platform.tcl]

set corner $::env(LANE_CORNER)
set_thread_count 2

read_platform_lefs
read_platform_libraries $corner
read_verilog $::env(LANE_NETLIST)
link_design hbm_tile

# The layout mode leaves scan_en free, and without the built tree the port budgets need no arrival search.
set ::sdc_mode layout
set ::clock_tree_built 0
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set_platform_rc

read_spef $::env(LANE_SPEF)
write_sdf -corner $corner -divider . -digits 3 -no_timestamp -no_version $::env(LANE_SDF)
