source [file join [file dirname [info script]] settings.tcl]

set view [setting_from_env TILE_VIEW lef]
set source_db [setting_from_env TILE_VIEW_SOURCE $build_dir/place/$design.odb]
set view_dir [setting_from_env TILE_VIEW_DIR $build_dir/views]
file mkdir $view_dir

read_platform_lefs

# The top routes over no part of the tile on M1 to M6, placed or not.
if {$view eq "lef"} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# One corner per session, or the fast view takes the slow clock-to-output.
read_platform_libraries $view
read_db $source_db

# The driving cell of the clock ports would be counted into every arc of
# the model, so the constraints are read without driving cells. Scan stays
# free, so that the view has the shift arcs as well as the functional ones.
set constraints [open $sdc_file]
set text [read $constraints]
close $constraints
if {![string match {*::sdc_views*} $text]} {
  error "views: the constraints cannot be read without driving cells"
}
set ::sdc_views 1
set ::sdc_mode layout
read_sdc $sdc_file
set_platform_rc
estimate_parasitics -placement

write_timing_model -corner $view -library_name ${design}_$view $view_dir/${design}_$view.lib
