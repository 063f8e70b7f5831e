source [file join [file dirname [info script]] settings.tcl]

read_platform_lefs
read_platform_libraries slow
read_db $build_dir/floorplan/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Most of the drop is along the M1 and M2 rails between M5 straps, so M5
# straps come every 2.7 um, half the pitch of the platform's default grid.
# With every net of the placed tile toggling every other cycle and no clock
# gated (43 mW, above the peak load), the mean drop was 0.4 mV and the worst
# 5.6 mV at clustered FIFO clock gates, against 1.1 and 11.8 mV with M5 at
# 5.4 um. With M5 at 5.4 um, M6 at 10.8 um nearly doubled the mean drop.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

file mkdir $build_dir/pdn
write_db $build_dir/pdn/2_pdn.odb
