source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin scan

read_db $strip_build/pdn/2_pdn.odb

# Every flop becomes a scan flop here. The chains are stitched by location
# after global placement.
set swapped [scan_swap_flops scan_en]
global_connect
puts "scan: $swapped flops swapped for scan flops"

file mkdir $strip_build/scan
write_db $strip_build/scan/3_scan.odb
write_def $strip_build/scan/3_scan.def
strip_stage_end
