# Every flop but the kept ones becomes a scan flop. Flops that are stages of
# the tile chains already stay plain, so they join no chain of the top.
proc strip_scan_swap {enable_port kept_pattern} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin_name $master_name]
    if {$twin_name eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan: $name ($master_name) has no scan twin"
      }
      continue
    }
    if {[string match $kept_pattern $name]} {
      incr kept
      continue
    }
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
  return [list $swapped $kept]
}

# clk_core, or clk_cfg behind one of the divider's clock gates
proc strip_scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} {
        return core
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      if {[scan_clock_root $cell] eq "clk_core"} {
        return cfg
      }
      break
    }
    if {![string match BUF* $master_name]} break
    set net [[$cell findITerm A] getNet]
  }
  error "scan: [$inst getName] is clocked by neither clk_core nor clk_cfg"
}

# Units run east along the lower half of the flops and back west along the
# upper half, so a chain starts and ends near its ports on the west edge.
proc strip_scan_order {units} {
  set located {}
  foreach unit $units {
    lassign [scan_unit_location $unit] x y
    lappend located [list $x $y $unit]
  }
  set heights [lsort -integer [lmap entry $located {lindex $entry 1}]]
  set median [lindex $heights [expr {[llength $heights] / 2}]]
  set lower {}
  set upper {}
  foreach entry $located {
    if {[lindex $entry 1] < $median} {
      lappend lower $entry
    } else {
      lappend upper $entry
    }
  }
  set flops {}
  foreach entry [concat [lsort -integer -increasing -index 0 $lower] \
    [lsort -integer -decreasing -index 0 $upper]] {
    lappend flops {*}[lindex $entry 2]
  }
  return $flops
}

# The scan input fed from a net, through any buffers and inverters that
# repair put on it, or the chain's scan_out.
proc strip_scan_next {net index} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {"scan_out\[$index\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return out
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# walks a chain from scan_in to scan_out and returns its flop count
proc strip_scan_walk {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set limit [llength [$block getInsts]]
  set visited 0
  while {[set next [strip_scan_next $net $index]] ne "out"} {
    if {$next eq "" || [incr visited] > $limit} {
      error "scan: chain $index breaks after $visited flops"
    }
    set net [[$next findITerm QN] getNet]
  }
  return $visited
}

# chains: chain index followed by the domain of its flops
proc strip_scan_stitch {chains report_file} {
  set by_domain [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop $inst]} {
      dict lappend by_domain [strip_scan_domain $inst] $inst
    }
  }
  set report [open $report_file w]
  foreach {index domain} $chains {
    if {![dict exists $by_domain $domain]} {
      error "scan: chain $index has no flops"
    }
    set flops [strip_scan_order [scan_units [dict get $by_domain $domain]]]
    scan_connect_chain $index $flops
    set walked [strip_scan_walk $index]
    if {$walked != [llength $flops]} {
      error "scan: chain $index passes $walked of [llength $flops] flops"
    }
    puts "scan: chain $index on clk_$domain, $walked flops"
    puts $report "chain $index clk_$domain $walked"
    foreach inst $flops {
      puts $report [$inst getName]
    }
  }
  close $report
}
