source [file join [file dirname [file normalize [info script]]] platform.tcl]

set_thread_count 4

# The port budgets name the register nearest the mean clock arrival, chosen
# over both corners with the routed parasitics, so they are read first.
set corners {slow fast}
read_platform_libraries $corners
foreach corner $corners {
  set variable MODE_MACRO_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    read_liberty -corner $corner $::env($variable)
  }
}
read_db $::env(MODE_DB)
set_platform_rc
read_spef $::env(MODE_SPEF)

set ::sdc_mode $::env(MODE_NAME)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(MODE_OUT)
