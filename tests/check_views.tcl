source [file join [file dirname [file normalize [info script]]] ../flow/common/strip_setup.tcl]

set corner $::env(CHECK_CORNER)
strip_read_corners $corner
read_db $strip_build/final/hbm_strip.odb
set ::sdc_views 1
set ::sdc_mode layout
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
read_spef $::env(CHECK_SPEF)

# The views hold no clock uncertainty, and the top sets its own.
set_clock_uncertainty 0 [all_clocks]
set_load $::env(CHECK_LOAD) [all_outputs]
set_input_transition $::env(CHECK_SLEW) [all_inputs]

set ports [open $::env(CHECK_PORTS)]
set inputs {}
set outputs {}
while {[gets $ports line] >= 0} {
  lassign $line direction name clock
  if {$direction eq "input"} {
    lappend inputs $name $clock
  } else {
    lappend outputs $name
  }
}
close $ports

set out [open $::env(CHECK_OUT) w]

# Checks at the inputs carry the derates, as the view's do. Each input is
# launched at its clock's edge, so the setup figure is the period less the
# slack and the hold figure is the negative hold slack.
foreach {name clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $name]
}
foreach {name clock} $inputs {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    puts $out [list setup $name $clock $edge [expr {$period - [get_property $port slack_max_$edge]}]]
    puts $out [list hold $name $clock $edge [expr {-[get_property $port slack_min_$edge]}]]
  }
}

# The view's clock-to-output arcs are underated, so the top's derates apply
# to them once, as to any cell.
unset_timing_derate
foreach name $outputs {
  set port [get_ports $name]
  foreach edge {rise fall} {
    puts $out [list late $name - $edge [get_property $port arrival_max_$edge]]
    puts $out [list early $name - $edge [get_property $port arrival_min_$edge]]
  }
}
close $out
puts "check views: [llength $outputs] outputs, [expr {[llength $inputs] / 2}] inputs"
