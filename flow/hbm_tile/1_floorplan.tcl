source [file join [file dirname [info script]] settings.tcl]

read_platform_lefs
read_platform_libraries slow
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  return [expr {[$::block dbuToMicrons [$master getWidth]] * [$::block dbuToMicrons [$master getHeight]]}]
}

# cell area once every flop has its scan twin
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name ne ""} {
    set master [$db findMaster $twin_name]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# The outline was fixed at the RTL freeze from the first synthesis, at 54% of
# the core after scan with its taps and at 1:1.7, and later netlists keep it.
set tap [$db findMaster $tap_master]
set site [$tap getSite]
set site_width [$block dbuToMicrons [$site getWidth]]
set row_height [$block dbuToMicrons [$site getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d cells, %d flops, %.1f um2 after scan, %.1f%% of a core of %.3f x %.3f um, die %.3f x %.3f um" \
  [llength [$block getInsts]] $flops $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# pins
# every pin is snapped to its track on purpose, so that notice is muted
suppress_message PPL 70
proc port_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> bus index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port_bit {pattern index} {
  set name [lsearch -inline -regexp [port_bits $pattern] "\\\[$index\\\]\$"]
  if {$name eq ""} {
    error "floorplan: no bit $index of $pattern"
  }
  return $name
}

set placed_pins {}

# spreads pins evenly from one point of an edge to another, in list order
proc place_pin_row {names layer edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  foreach name $names {
    set along [expr {$from + ($step / 2.0)}]
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $::die_height]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $name
    set from [expr {$from + $step}]
  }
}

# Every pseudo-channel half has 38 lane columns, and each column carries
# the same lane on both edges: PHY lane i in column i on the south, TSV
# lane j of all four groups in column j on the north. Steering moves data
# by at most two lanes, so the data of a column stays in it. Control and
# command pins sit next to the centre line.
set tsv_lane_pins 8
set north_control {wr_valid rd_valid rd_first row_cmd row_sel col_cmd col_sel}
set control_slots 0
foreach suffix $north_control {
  incr control_slots [llength [port_bits tsv_pc0_$suffix]]
}
set half_width [expr {$die_width / 2.0}]
set edge_margin 1.0
set slot [expr {($half_width - $edge_margin) / (38 * $tsv_lane_pins + $control_slots)}]
set column_width [expr {$tsv_lane_pins * $slot}]
set control_width [expr {$control_slots * $slot}]

foreach pc {0 1} {
  if {$pc == 0} {
    set lanes_from $edge_margin
    set control_from [expr {$half_width - $control_width}]
  } else {
    set lanes_from [expr {$half_width + $control_width}]
    set control_from $half_width
  }
  for {set lane 0} {$lane < 38} {incr lane} {
    set from [expr {$lanes_from + $lane * $column_width}]
    set to [expr {$from + $column_width}]

    set north {}
    foreach direction {wr rd} {
      for {set group 0} {$group < 4} {incr group} {
        lappend north [port_bit tsv_pc${pc}_${direction}_lane [expr {38 * $group + $lane}]]
      }
    }
    place_pin_row $north $pin_layer_vertical north $from $to

    if {$lane < 36} {
      set south {}
      foreach direction {wr rd} {
        for {set beat 0} {$beat < 4} {incr beat} {
          lappend south [port_bit phy_pc${pc}_${direction}_data [expr {4 * $lane + $beat}]]
        }
      }
      place_pin_row $south $pin_layer_vertical south $from $to
    }
  }

  set control {}
  foreach suffix $north_control {
    lappend control {*}[port_bits tsv_pc${pc}_$suffix]
  }
  if {$pc == 1} {
    set control [lreverse $control]
  }
  place_pin_row $control $pin_layer_vertical north $control_from [expr {$control_from + $control_width}]
}

# PHY control and the shared command words around the centre of the south edge
set south_centre [concat \
  [port_bits phy_pc0_wr_valid] [port_bits phy_pc0_rd_valid] [port_bits phy_pc0_rd_first] \
  [port_bits phy_row_cmd] [port_bits phy_row_valid] [port_bits phy_ready] \
  [port_bits phy_col_cmd] [port_bits phy_col_valid] \
  [port_bits phy_pc1_rd_first] [port_bits phy_pc1_rd_valid] [port_bits phy_pc1_wr_valid]]
place_pin_row $south_centre $pin_layer_vertical south \
  [expr {$half_width - $control_width}] [expr {$half_width + $control_width}]

# Clocks at the southwest corner, then resets, scan and configuration up
# the west edge, two tracks apart.
set west_pitch [expr {2 * [$block dbuToMicrons [[[$db getTech] findLayer $pin_layer_horizontal] getPitch]]}]
set west_from [expr {$core_margin + 0.5}]
place_pin_row {clk_core clk_phy} $pin_layer_horizontal west $west_from [expr {$west_from + 8 * $west_pitch}]
set west [concat \
  [port_bits rst_core_n] [port_bits rst_phy_n] \
  [port_bits scan_en] [port_bits scan_in] [port_bits scan_out] \
  [port_bits cfg_enable] [port_bits cfg_parity_check] \
  [port_bits cfg_err_parity] [port_bits cfg_err_wr_slip] [port_bits cfg_err_rd_slip] \
  [port_bits cfg_map]]
set west_from [expr {$west_from + 8 * $west_pitch}]
place_pin_row $west $pin_layer_horizontal west $west_from [expr {$west_from + [llength $west] * $west_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: $unplaced"
}
if {[llength [lsort -unique $placed_pins]] != [llength $placed_pins]} {
  error "floorplan: a port was placed twice"
}

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/1_floorplan.odb
