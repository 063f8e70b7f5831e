array set setting $argv
set top $setting(top)
set out $setting(out)

set_thread_count $setting(threads)

# libraries
foreach library $setting(liberty) {
  read_liberty $library
}
set_dont_use $setting(dont_use)

# design
# Registers keep their names, their polarity and their twins, so that the equivalence and RTL
# checks can pair every flop of the netlist with one of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set boxes {}
foreach module $setting(blackbox) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$setting(rtl)

# constraints
read_sdc -read_dir /opt/signoff $setting(sdc)

# Port budgets count from the registers' mean clock arrival, so the clocks are taken as ideal.
# Otherwise inputs would gain and outputs lose the depth of the estimated clock tree.
set_clock_latency 0 [all_clocks]

# every instantiated clock gate must reach the netlist
set gate_cells [get_cells -hierarchical *u_icg]
set gates_in_source [llength $gate_cells]
set_dont_touch $gate_cells

synthesize -stages $out/stages

set gates_in_netlist [llength [get_cells -hierarchical *u_icg]]
if {$gates_in_netlist != $gates_in_source} {
  error "$gates_in_source clock gates in the source, $gates_in_netlist in the netlist"
}

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_wns > $out/slack.txt
report_tns >> $out/slack.txt
