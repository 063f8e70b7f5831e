set common_dir [file dirname [file normalize [info script]]]
source $common_dir/platform.tcl
source $common_dir/scan.tcl
source $common_dir/strip_scan.tcl

set strip_build $::env(STRIP_BUILD)
set tile_master hbm_tile

set_thread_count 4

proc strip_read_lefs {} {
  read_platform_lefs
  read_lef $::env(TILE_LEF)
}

# the slow corner, with the tile's timing view once it exists
proc strip_read_libs {} {
  read_platform_libraries slow
  if {[info exists ::env(TILE_LIB_SLOW)] && $::env(TILE_LIB_SLOW) ne ""} {
    read_liberty -corner slow $::env(TILE_LIB_SLOW)
  } else {
    puts "note: no timing view of $::tile_master, paths into and out of the tiles are not timed"
  }
}

# several corners, each with the tile's timing view of that corner
proc strip_read_corners {corners} {
  read_platform_libraries $corners
  foreach corner $corners {
    set variable TILE_LIB_[string toupper $corner]
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      error "no $corner timing view of $::tile_master ($variable)"
    }
    read_liberty -corner $corner $::env($variable)
  }
}

proc strip_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lappend tiles $inst
    }
  }
  return $tiles
}

proc strip_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc strip_stage_begin {name} {
  set ::stage_name $name
  set ::stage_start [clock milliseconds]
}

# wall time and peak memory of the stage, for the run table
proc strip_stage_end {} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set peak_kb 0
  set status_file [open /proc/self/status]
  foreach line [split [read $status_file] \n] {
    if {[regexp {^VmHWM:\s+(\d+)} $line -> peak_kb]} break
  }
  close $status_file
  puts [format "stage %s: %.1f s, peak memory %.2f GB" $::stage_name $seconds [expr {$peak_kb / 1048576.0}]]
}

# hold repair, which a hook of the router may replace
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}
set hold_hook [file join $common_dir ../../tools/hooks/strip_hold.tcl]
if {[file exists $hold_hook]} {
  source $hold_hook
}
