if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}
set shift_mode [expr {$::sdc_mode eq "shift"}]

# clocks
set period [expr {$shift_mode ? 10000.0 : 941.176}]
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_phy -period $period [get_ports clk_phy]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test mode
# The layout mode leaves scan_en free, so that shift paths get hold repair in the same run.
if {$::sdc_mode eq "func"} {
  # chains and clock gate test enables are off in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift_mode} {
  # every chain shifts and every clock gate is open in shift mode
  set_case_analysis 1 [get_ports scan_en]
}

# loads and drivers
set_load 3 [all_outputs]
# Timing views are written without driving cells, because the model would add the driver to every arc.
if {!([info exists ::sdc_views] && $::sdc_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc port_budget {clock delay patterns {least 0}} {
  set reference [at_mean_arrival $clock]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min $least $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min $least $outputs
  }
}

if {$shift_mode} {
  set phy_budget [expr {0.3 * $period}]
  set tsv_budget $phy_budget
  set cfg_budget $phy_budget
  set other_budget $phy_budget
} else {
  set phy_budget 436
  set tsv_budget 483
  set cfg_budget 565
  set other_budget [expr {0.5 * $period}]
}

# Inputs from the strip's ports may arrive up to 15 ps before the mean arrival, and outputs to
# them are taken up to 15 ps after it, because the strip's trunk to the tile pin is derated
# early and late without common path. The tile takes that hold delay next to its port
# registers, where the strip's south band has no room for it.
set top_least -15
port_budget clk_phy $phy_budget phy_* $top_least
port_budget clk_core $tsv_budget tsv_* $top_least
port_budget clk_core $cfg_budget cfg_*
# Scan inputs come from the strip's ports or from the last flop of the tile before in the
# chain, through the strip's trunk in the same way, and take the same least delay.
port_budget clk_core $other_budget {scan_en scan_out[0] scan_out[1]}
port_budget clk_core $other_budget {scan_in[0] scan_in[1]} $top_least
port_budget clk_phy $other_budget {scan_out[2] scan_out[3]}
port_budget clk_phy $other_budget {scan_in[2] scan_in[3]} $top_least

# In layout mode scan_en stays timed into the registers at the functional period, which
# keeps its tree fast. Its path to the write lanes, which it holds low in shift, must end
# within half a period after its port budget, before the first shift edge can reach a lane.
if {$::sdc_mode eq "layout"} {
  set_max_delay [expr {$other_budget + $tsv_budget + 0.5 * $period}] -from [get_ports scan_en] \
    -to [get_ports {tsv_pc0_wr_lane[*] tsv_pc1_wr_lane[*]}]
}

# clock crossings
# pointers, event flags and resets cross through two-flop synchronizers, and a FIFO word is read only after its pointer has crossed
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_phy] -to [get_clocks clk_core]
# the same bound into clk_phy
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_phy]
# crossing paths have no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk_phy] -to [get_clocks clk_core]
# the same into clk_phy
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_phy]

# reset pins
# The reset pins are asynchronous and get no input delay. Each is synchronized into both clocks
# inside the tile, so its path to the first stage is bounded by one period.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {rst_core_n rst_phy_n}]
# the first synchronizer stage has no hold relation to the pin
set_false_path -hold -from [get_ports {rst_core_n rst_phy_n}]
