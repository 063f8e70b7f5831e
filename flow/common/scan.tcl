# scan twin of a plain flop, empty for any other cell
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The kit's scan flops have only QN, like the plain flops they replace, so
# D, CLK and QN keep their nets and the chains invert from flop to flop.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin_name $master_name]
    if {$twin_name eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan: [$inst getName] ($master_name) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] ${name}__scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  return $swapped
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port of a flop, traced back through clock gates and buffers
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan: clock of [$inst getName] passes [$cell getName], neither gate nor buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan: clock of [$inst getName] reaches no port"
}

# A synchronizer's stages, known by the wrapper's register stage[N], stay
# together in their own order, so that no chain ends on a first stage and
# no first stage feeds another flop.
proc scan_units {flops} {
  set groups [dict create]
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage\\?\[([0-9]+)\\?\]} $name -> prefix stage]} {
      dict lappend groups $prefix [list $stage $inst]
    } else {
      lappend units [list $inst]
    }
  }
  dict for {prefix members} $groups {
    set unit {}
    foreach member [lsort -integer -index 0 $members] {
      lappend unit [lindex $member 1]
    }
    lappend units $unit
  }
  return $units
}

proc scan_unit_location {unit} {
  return [[lindex $unit 0] getLocation]
}

# Units are split into equal chains by x, and each chain runs up and down
# an even number of strips about two flop pitches wide, so that it starts
# and ends at the south edge, next to the scan ports' corner.
proc scan_order {units count} {
  set located {}
  set total 0
  foreach unit $units {
    lassign [scan_unit_location $unit] x y
    lappend located [list $x $y $unit]
    incr total [llength $unit]
  }
  set located [lsort -integer -index 0 $located]

  set chains {}
  set chain {}
  set taken 0
  set index 0
  foreach entry $located {
    lappend chain $entry
    incr taken [llength [lindex $entry 2]]
    if {$index < $count - 1 && $taken >= ($index + 1) * $total / double($count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain

  set block [ord::get_db_block]
  set ordered {}
  foreach chain $chains {
    set xs [lmap entry $chain {lindex $entry 0}]
    set ys [lmap entry $chain {lindex $entry 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
    set pitch [expr {sqrt(double($width) * $height / [llength $chain])}]
    set strip [expr {max(2.0 * $pitch, [$block micronsToDbu 1.0])}]
    set strip [expr {double($width) / max(2, 2 * round($width / $strip / 2.0))}]
    set keyed {}
    foreach entry $chain {
      lassign $entry x y unit
      set column [expr {int(($x - $x_low) / $strip)}]
      set rank [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $rank $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set flops {}
    foreach entry $keyed {
      lappend flops {*}[lindex $entry 2]
    }
    lappend ordered $flops
  }
  return $ordered
}

# cells left driving nothing once a port is taken off their net
proc scan_remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
      $pin disconnect
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dangling $input
  }
}

proc scan_connect_chain {index flops} {
  set block [ord::get_db_block]
  set previous [scan_port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan: [$inst getName] is stitched already"
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Synthesis ties each scan output low through a buffer of its own, which
  # now takes the last flop instead of the tie.
  set out_net [scan_port_net $block "scan_out\[$index\]"]
  set driver [scan_net_driver $out_net]
  set loads [expr {[llength [$out_net getITerms]] - 1}]
  if {$driver eq "NULL" || $loads != 0
      || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$index\] is not driven by a buffer of its own"
  }
  set input [[$driver getInst] getFirstInput]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL"} {
    scan_remove_dangling $tie_net
  }
}

# chains: clock port followed by the chain indices that hold its flops
proc scan_stitch {chains report_file} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend by_clock [scan_clock_root $inst] $inst
    }
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains $clock]} {
      error "scan: flops on $clock, which no chain takes"
    }
  }

  set report [open $report_file w]
  dict for {clock indices} $chains {
    if {![dict exists $by_clock $clock]} {
      error "scan: no flop on $clock"
    }
    set units [scan_units [dict get $by_clock $clock]]
    foreach index $indices flops [scan_order $units [llength $indices]] {
      scan_connect_chain $index $flops
      puts "scan: chain $index on $clock, [llength $flops] flops"
      puts $report "chain $index $clock [llength $flops]"
      foreach inst $flops {
        puts $report [$inst getName]
      }
    }
  }
  close $report
}
