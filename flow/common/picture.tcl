source [file join [file dirname [info script]] platform.tcl]

read_platform_lefs
read_def $::env(PICTURE_DEF)

# cells and pins, without the grid's straps and vias
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
