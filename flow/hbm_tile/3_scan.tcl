source [file join [file dirname [info script]] settings.tcl]

read_platform_lefs
read_platform_libraries slow
read_db $build_dir/pdn/2_pdn.odb

set swapped [scan_swap_flops $scan_enable]
puts "scan: $swapped flops swapped for scan flops"
global_connect

file mkdir $build_dir/scan
write_db $build_dir/scan/3_scan.odb
