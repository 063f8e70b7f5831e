set odb_file $::env(IR_ODB)
set net_name $::env(IR_NET)
set supply $::env(IR_SUPPLY)
set tile_master $::env(IR_TILE)
set power_file $::env(IR_POWER)
set dump_file $::env(IR_DUMP)
set sources_file $::env(IR_SOURCES)
set voltage_file $::env(IR_VOLTAGES)
set tiles_file $::env(IR_TILES)

proc read_rows {path} {
    set handle [open $path]
    set rows [split [string trim [read $handle]] "\n"]
    close $handle
    return $rows
}

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} { error "no net $net_name" }

# sheet and cut resistances of the kit, in ohms per square and per cut
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
          M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# power of the top's own cells
# The power report names instances without the layout's escapes.
set scene [sta::cmd_scene]
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set powered 0
foreach row [lrange [read_rows $power_file] 1 end] {
    lassign [split $row "\t"] name cell internal switching leakage total
    if {$cell eq $tile_master} { continue }
    if {![dict exists $instances $name]} { error "power of $name, which the layout lacks" }
    psm::set_inst_power [dict get $instances $name] $scene $total
    incr powered
}
puts "top cells with power: $powered"

# probes on the tile's M6 pins, cells with one M6 pin and no current
# The master comes from a LEF file, because the power analysis crashes on a master made in the database.
set lef_file [file rootname $voltage_file].probe.lef
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO PIN_PROBE_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;"
puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [string tolower [$net getSigType]] ;"
puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.288 0.288 ;\n    END\n  END $net_name"
puts $lef "END PIN_PROBE_$net_name\nEND LIBRARY"
close $lef
read_lef -library $lef_file
set probe_master [[ord::get_db] findMaster PIN_PROBE_$net_name]
if {$probe_master eq "NULL" || $probe_master eq ""} { error "no probe master in $lef_file" }

proc place_probe {name x y} {
    global block probe_master net net_name scene
    set inst [odb::dbInst_create $block $probe_master $name]
    $inst setOrigin [expr {$x - 144}] [expr {$y - 144}]
    $inst setPlacementStatus PLACED
    [$inst findITerm $net_name] connect $net
    psm::set_inst_power $inst $scene 0.0
}

# the tile's own grid and cells, from its own database, in every instance
set wires {}
set placements {}
set cells {}
set via_boxes [dict create]
foreach row [read_rows $dump_file] {
    switch [lindex $row 0] {
        W { lappend wires [lrange $row 1 end] }
        S { lappend placements [lrange $row 1 end] }
        I { lappend cells [lrange $row 1 end] }
        V { dict lappend via_boxes [lindex $row 1] [lrange $row 2 end] }
        default { error "unknown row in $dump_file: $row" }
    }
}
if {![llength $cells] || ![llength $placements]} { error "no cells or vias in $dump_file" }
set vias [dict create]
dict for {name boxes} $via_boxes {
    set via [odb::dbVia_create $block tile_$name]
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    dict set vias $name $via
}
set masters [dict create]
foreach cell $cells {
    set master_name [lindex $cell 1]
    if {![dict exists $masters $master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} { error "no master $master_name" }
        dict set masters $master_name $master
    }
}

set tiles [open $tiles_file w]
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} { continue }
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} { error "$name is placed [$inst getOrient], and only R0 is handled" }
    lassign [$inst getLocation] origin_x origin_y
    puts $tiles "$name [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] [$inst getOrient]"
    incr tile_count
    [$inst findITerm $net_name] disconnect

    set wire [odb::dbSWire_create $net ROUTED]
    foreach box $wires {
        lassign $box layer x1 y1 x2 y2
        odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}] \
            [expr {$x2 + $origin_x}] [expr {$y2 + $origin_y}] STRIPE
    }
    set probes 0
    foreach placement $placements {
        lassign $placement via_name x y
        odb::dbSBox_create $wire [dict get $vias $via_name] [expr {$x + $origin_x}] [expr {$y + $origin_y}] STRIPE
        if {[[[dict get $vias $via_name] getTopLayer] getName] eq "M6"} {
            place_probe probe.$name.$probes [expr {$x + $origin_x}] [expr {$y + $origin_y}]
            incr probes
        }
    }
    foreach cell $cells {
        lassign $cell cell_name master_name x y orient pin watts
        set copy [odb::dbInst_create $block [dict get $masters $master_name] flat.$name.$cell_name]
        $copy setOrient $orient
        $copy setLocation [expr {$x + $origin_x}] [expr {$y + $origin_y}]
        $copy setPlacementStatus PLACED
        [$copy findITerm $pin] connect $net
        psm::set_inst_power $copy $scene $watts
    }
    puts "$name: [llength $cells] cells, $probes probes on its M6 pins"
}
close $tiles
if {$tile_count == 0} { error "no instance of $tile_master" }

# The bumps feed the net at the feed points only, so the net's own pins become plain wires.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net bump_feed] }
set pin [odb::dbBPin_create $port]
set feeds 0
foreach row [lrange [read_rows $sources_file] 1 end] {
    lassign [split $row ","] layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
    incr feeds
}
if {$feeds == 0} { error "no feed point for $net_name" }
$pin setPlacementStatus FIRM
puts "feed points: $feeds"

analyze_power_grid -net $net_name -voltage_file $voltage_file
puts "ANALYSIS DONE"
