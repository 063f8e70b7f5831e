source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin congestion

strip_read_libs
read_db $strip_build/place/hbm_strip.odb
set ::sdc_mode layout
read_sdc $::env(STRIP_SDC)
set_platform_rc

set out_dir $strip_build/place
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
strip_stage_end
