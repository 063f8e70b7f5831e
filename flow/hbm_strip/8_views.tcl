source [file join [file dirname [info script]] ../common/strip_setup.tcl]

set view $::env(STRIP_VIEW)
set view_dir $::env(STRIP_VIEW_DIR)
file mkdir $view_dir
strip_stage_begin views_$view

# Chip-level wires cross no part of the strip, whose M8 and M9 carry its grid.
if {$view eq "lef"} {
  read_db $strip_build/final/hbm_strip.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/hbm_strip.lef
  strip_stage_end
  exit
}

# parasitics of the final layout, read by every corner's view
if {$view eq "spef"} {
  read_db $strip_build/final/hbm_strip.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/hbm_strip.spef
  strip_stage_end
  exit
}

# One corner per session, or the fast view takes the slow clock-to-output.
strip_read_corners $view
read_db $strip_build/final/hbm_strip.odb

# The driving cell of the clock ports would be counted into every arc of
# the model, so the constraints are read without driving cells. Scan stays
# free, so that the view has the shift arcs as well as the functional ones.
set constraints [open $::env(STRIP_SDC)]
set text [read $constraints]
close $constraints
if {![string match {*::sdc_views*} $text]} {
  error "views: the constraints cannot be read without driving cells"
}
set ::sdc_views 1
set ::sdc_mode layout
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
set_platform_rc

read_spef $view_dir/hbm_strip.spef
write_timing_model -corner $view -library_name hbm_strip_$view $view_dir/hbm_strip_$view.lib
strip_stage_end
