source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin scan

read_db $strip_build/pdn/2_pdn.odb

# The scan return flops end chains 0 to 3, so they stay plain flops. The
# other flops are stitched into chains 4 and 5 by location after global
# placement.
lassign [strip_scan_swap scan_en {scan_return_*}] swapped kept
global_connect
puts "scan: $swapped flops swapped for scan flops, $kept scan return flops kept"
if {$kept != 4} {
  error "scan: expected 4 scan return flops, found $kept"
}

file mkdir $strip_build/scan
write_db $strip_build/scan/3_scan.odb
write_def $strip_build/scan/3_scan.def
strip_stage_end
