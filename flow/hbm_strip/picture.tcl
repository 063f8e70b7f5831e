source [file join [file dirname [info script]] ../common/strip_setup.tcl]

strip_read_lefs
read_def $::env(PICTURE_DEF)

# cells, tiles and pins, without the supply straps that would hide them
save_image -width 4000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
