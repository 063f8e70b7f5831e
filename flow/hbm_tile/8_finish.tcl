source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_platform_lefs
read_platform_libraries {slow fast}
read_db $build_dir/route/$design.odb
set ::sdc_mode layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
file mkdir $build_dir/final

# fill
filler_placement $fillers
global_connect
check_placement -verbose

# full rows
set block [ord::get_db_block]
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

# a buffer at every switching port
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_ports [$bterm getName]
      break
    }
  }
}
puts "finish: [llength $bare_ports] ports without a buffer [lrange $bare_ports 0 9]"

# Written before extraction, which drops the router's patches.
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells $fillers $build_dir/final/$design.v

# router rules
drt::check_drc -output_file $build_dir/final/drc.rpt
set markers 0
set drc_report [open $build_dir/final/drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match {violation type:*} $line]} {
    incr markers
  }
}
close $drc_report
puts "finish: $markers router rule violations"

set wiring_faults 0
set hook [file join $root_dir tools/hooks/tile_finish.tcl]
if {[file exists $hook]} {
  source $hook
}

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
report_stage $build_dir/final/8_finish.rpt
puts [format "finish: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

if {$markers > 0 || $wiring_faults > 0} {
  error "finish: the routed layout breaks rules, see $build_dir/final/drc.rpt"
}
if {[llength $bare_ports]} {
  error "finish: ports meet logic with no buffer"
}
