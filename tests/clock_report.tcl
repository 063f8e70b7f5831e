source [file join [file dirname [file dirname [file normalize [info script]]]] flow/hbm_tile/settings.tcl]

set database [setting_from_env CLOCK_DB $build_dir/final/$design.odb]
set clock [setting_from_env CLOCK_NAME clk_core]
set insertion_limit [setting_from_env CLOCK_INSERTION_LIMIT 350]
set skew_limit [setting_from_env CLOCK_SKEW_LIMIT 80]

read_platform_lefs
read_platform_libraries slow
read_db $database
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/logs
set spef $build_dir/logs/clock_$clock.spef
write_spef $spef
read_spef $spef

# early and late arrival at every register, clock gates aside
set early {}
set late {}
set head "($clock ^) r "
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f first last] != 2} {
    error "clock: no arrival of $clock at [get_full_name $pin]"
  }
  lappend early $first
  lappend late $last
}
if {![llength $late]} {
  error "clock: $clock reaches no register"
}

set insertion [tcl::mathfunc::max {*}$late]
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
set spread [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
puts [format "clock: %s at the slow corner with derates, %d registers" $clock [llength $late]]
puts [format "clock: insertion %.1f ps latest, %.1f ps mean, limit %s ps" $insertion $mean $insertion_limit]
puts [format "clock: skew %.1f ps between late arrivals, %.1f ps from earliest early, limit %s ps" \
  $skew $spread $skew_limit]

set failed 0
if {$insertion > $insertion_limit} {
  puts "clock: FAIL insertion over its limit"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "clock: FAIL skew over its limit"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock: PASS"
