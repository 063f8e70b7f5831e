source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin floorplan

strip_read_lefs
read_verilog $::env(STRIP_NETLIST)
link_design hbm_strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc round_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# band sizes in microns
set core_margin 0.54
set south_band 12.0
set north_row 2.7
set west_end 16.0
set tile_halo 1.08
set channel_limit 10.0

# tiles by channel
set tiles [strip_tiles]
if {[llength $tiles] != 8} {
  error "expected 8 instances of $tile_master, found [llength $tiles]"
}
array set tile_of_channel {}
foreach inst $tiles {
  set channel ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[regexp {^(phy|tsv)_ch(\d+)_} [$bterm getName] -> side channel]} break
    }
    if {$channel ne ""} break
  }
  if {$channel eq "" || [info exists tile_of_channel($channel)]} {
    error "cannot tell the channel of [$inst getName] from its ports"
  }
  set tile_of_channel($channel) $inst
}

# Tiles go on a step that keeps their pin tracks on the top's tracks and
# their origin on the site grid, so every edge pin can be met straight.
set master [[lindex $tiles 0] getMaster]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
set site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
set x_step [$site getWidth]
set y_step [$site getHeight]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set x_step [lcm $x_step [$layer getPitchX]]
      } else {
        set y_step [lcm $y_step [$layer getPitchY]]
      }
    }
  }
}
puts [format "tile %.3f x %.3f um, placed on a %.3f x %.3f um grid" \
  [strip_um $tile_width] [strip_um $tile_height] [strip_um $x_step] [strip_um $y_step]]

set tile_pitch [expr {(($tile_width + [to_dbu $channel_limit]) / $x_step) * $x_step}]
if {$tile_pitch <= $tile_width} {
  error "no channel of at most $channel_limit um fits the tile grid"
}
set tile_x0 [round_up [to_dbu [expr {$core_margin + $west_end + $tile_halo}]] $x_step]
set tile_y0 [round_up [to_dbu [expr {$core_margin + $south_band + $tile_halo}]] $y_step]

# die and rows
set margin [to_dbu $core_margin]
set row_height [$site getHeight]
set die_width [expr {$tile_x0 + 7 * $tile_pitch + $tile_width + [to_dbu $tile_halo] + $margin}]
set die_width [expr {$margin + [round_up [expr {$die_width - $margin}] [$site getWidth]] + $margin}]
set die_height [expr {$tile_y0 + $tile_height + [to_dbu [expr {$tile_halo + $north_row}]]}]
set die_height [expr {$margin + [round_up [expr {$die_height - $margin}] $row_height] + $margin}]
set die_um [list 0 0 [strip_um $die_width] [strip_um $die_height]]
set core_um [list $core_margin $core_margin \
  [strip_um [expr {$die_width - $margin}]] [strip_um [expr {$die_height - $margin}]]]
initialize_floorplan -die_area $die_um -core_area $core_um -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# tiles in one row, all R0 so the pin order along each edge is kept
for {set channel 0} {$channel < 8} {incr channel} {
  set inst $tile_of_channel($channel)
  $inst setOrient R0
  $inst setLocation [expr {$tile_x0 + $channel * $tile_pitch}] $tile_y0
  $inst setPlacementStatus FIRM
}
puts [format "die %.3f x %.3f um, tile pitch %.3f um, channel %.3f um" \
  [strip_um $die_width] [strip_um $die_height] [strip_um $tile_pitch] \
  [strip_um [expr {$tile_pitch - $tile_width}]]]

# Rows are cut around the tiles, and the pieces left in the channels are
# removed, so the channels stay free for the configuration wires.
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $tile_halo \
  -halo_width_y $tile_halo \
  -row_min_width $channel_limit

foreach inst $tiles {
  set box [$inst getBBox]
  set halo [to_dbu $tile_halo]
  create_blockage -region [list \
    [strip_um [expr {[$box xMin] - $halo}]] [strip_um [expr {[$box yMin] - $halo}]] \
    [strip_um [expr {[$box xMax] + $halo}]] [strip_um [expr {[$box yMax] + $halo}]]]
}

# PHY and TSV ports, each straight below or above its tile pin on the same layer
suppress_message PPL 70
set west_ports {}
set clock_ports {}
set largest_offset 0
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(phy|tsv)_ch\d+_} $name -> side]} {
    if {$name in {clk_core clk_phy}} {
      lappend clock_ports $name
    } else {
      lappend west_ports $name
    }
    continue
  }
  set tile_iterm ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
      set tile_iterm $iterm
    }
  }
  if {$tile_iterm eq ""} {
    error "port $name does not reach a tile pin"
  }
  set pin_box [$tile_iterm getBBox]
  set shape [lindex [[lindex [[$tile_iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [strip_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set tile_box [[$tile_iterm getInst] getBBox]
  if {$side eq "phy"} {
    if {[$pin_box yMin] > [$tile_box yMin] + ([$tile_box yMax] - [$tile_box yMin]) / 4} {
      error "tile pin of $name is not on the south edge"
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  } else {
    if {[$pin_box yMax] < [$tile_box yMax] - ([$tile_box yMax] - [$tile_box yMin]) / 4} {
      error "tile pin of $name is not on the north edge"
    }
    place_pin -pin_name $name -layer $layer -location [list $x [strip_um $die_height]] \
      -force_to_die_boundary
  }
  set port_box [$bterm getBBox]
  set offset [expr {abs([$port_box xMin] + [$port_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2}]
  set largest_offset [expr {max($largest_offset, $offset)}]
  if {$offset >= [[$shape getTechLayer] getPitchX]} {
    error "port $name was pushed off its tile pin's track by [strip_um $offset] um"
  }
  dict incr edge_pins "$side $layer"
}
puts [format "largest x offset between a port and its tile pin: %.3f um" [strip_um $largest_offset]]
dict for {key count} $edge_pins {
  lassign $key side layer
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitchX]
  puts [format "%s pins on %s: %d, against %d tracks along the edge" \
    [dict get {phy south tsv north} $side] $layer $count [expr {$die_width / $pitch}]]
}

# clocks at the southwest corner, in the south band where the trunks start
set clock_y [expr {$core_margin + 3.0}]
foreach name [lsort $clock_ports] {
  place_pin -pin_name $name -layer M4 -location [list 0 $clock_y] -force_to_die_boundary
  set clock_y [expr {$clock_y + 1.0}]
}

# AXI4-Lite, scan, resets and cfg_phase on the west edge, above the clocks,
# each at its location of Release 1.2, so that a netlist change moves none
source [file join [file dirname [info script]] west_pins.tcl]
set west_low [expr {$clock_y + 1.0}]
set west_high [expr {[strip_um $die_height] - $core_margin}]
foreach name $west_ports {
  if {![dict exists $west_pin_locations $name]} {
    error "west port $name has no location in west_pins.tcl"
  }
}
set west_tracks [dict create]
foreach {layer_name} [lsort -unique [lmap location [dict values $west_pin_locations] {lindex $location 0}]] {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name for the west ports"
  }
  foreach track [$grid getGridY] {
    dict set west_tracks "$layer_name $track" 1
  }
}
dict for {name location} $west_pin_locations {
  if {![dict exists $west_tracks "[lindex $location 0] [to_dbu [lindex $location 2]]"]} {
    error "west port $name at y [lindex $location 2] um is off the [lindex $location 0] tracks"
  }
  if {$name ni $west_ports} {
    error "west_pins.tcl places $name, which is not a west port of the netlist"
  }
  lassign $location layer x y width height
  if {$y - $height / 2 < $west_low || $y + $height / 2 > $west_high} {
    error "west port $name at y $y um is outside $west_low to $west_high um"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $width $height] -placed_status
  set box [[$block findBTerm $name] getBBox]
  set placed [list [strip_um [$box xMin]] [strip_um [$box yMin]] \
    [strip_um [$box xMax]] [strip_um [$box yMax]]]
  set wanted [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
    [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  foreach got $placed want $wanted {
    if {abs($got - $want) > 0.0005} {
      error "west port $name was placed at {$placed}, not at {$wanted}"
    }
  }
}
puts "west ports placed at their fixed locations: [dict size $west_pin_locations]"

# every port placed, and the count on each edge
array set edge_count {south 0 north 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port [$bterm getName] is not placed"
  }
  set box [$bterm getBBox]
  if {[$box yMin] == 0} {
    incr edge_count(south)
  } elseif {[$box yMax] == $die_height} {
    incr edge_count(north)
  } elseif {[$box xMin] == 0} {
    incr edge_count(west)
  } else {
    incr edge_count(east)
  }
}
puts "pins: south $edge_count(south), north $edge_count(north), west $edge_count(west), east $edge_count(east)"
if {$edge_count(east) > 0} {
  error "$edge_count(east) ports are off the south, north and west edges"
}

for {set channel 0} {$channel < 8} {incr channel} {
  set inst $tile_of_channel($channel)
  lassign [$inst getLocation] x y
  puts [format "channel %d: %s at %.3f %.3f" $channel [$inst getName] [strip_um $x] [strip_um $y]]
}

set out_dir $strip_build/floorplan
file mkdir $out_dir
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
strip_stage_end
