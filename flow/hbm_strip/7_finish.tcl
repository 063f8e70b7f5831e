source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin finish

strip_read_corners {slow fast}
read_db $strip_build/route/hbm_strip.odb
set block [ord::get_db_block]
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
set_platform_rc

set out_dir $strip_build/final
file mkdir $out_dir

# fill
# Plain fillers only, because the decap cells carry M1 obstructions that
# would meet the routed pin stubs. A filler of each threshold voltage lets
# a gap take the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# full rows
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isEndCap]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "finish: rows are %.3f um2 short of full" \
    [expr {($row_area - $cell_area) / double([$block getDbUnitsPerMicron]) ** 2}]]
}

# Written before extraction, which drops the router's patches.
write_db $out_dir/hbm_strip.odb
write_def $out_dir/hbm_strip.def
write_verilog -remove_cells $fillers $out_dir/hbm_strip.v

# router rules
drt::check_drc -output_file $out_dir/drc.rpt
set markers 0
set drc_report [open $out_dir/drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match {violation type:*} $line]} {
    incr markers
  }
}
close $drc_report
puts "finish: $markers router rule violations"

set wiring_faults 0
set hook [file join $common_dir ../../tools/hooks/strip_finish.tcl]
if {[file exists $hook]} {
  source $hook
}

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
  puts [format "finish: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $out_dir/hold_paths.rpt

if {$markers > 0 || $wiring_faults > 0} {
  error "finish: the routed layout breaks rules, see $out_dir/drc.rpt"
}
strip_stage_end
