source [file join [file dirname [info script]] settings.tcl]

set view [setting_from_env TILE_VIEW lef]
set view_dir [setting_from_env TILE_VIEW_DIR $build_dir/views_routed]
file mkdir $view_dir

read_platform_lefs

if {$view eq "lef"} {
  read_db $build_dir/final/$design.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# One corner per session, or the fast view takes the slow clock-to-output.
read_platform_libraries $view
read_db $build_dir/final/$design.odb

# The driving cell of the clock ports would be counted into every arc of
# the model, so the constraints are read without driving cells.
set ::sdc_views 1
set ::sdc_mode layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc

read_spef $build_dir/final/$design.spef
write_timing_model -corner $view -library_name ${design}_$view $view_dir/${design}_$view.lib
