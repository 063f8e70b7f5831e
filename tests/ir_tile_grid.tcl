set odb_file $::env(IR_TILE_ODB)
set net_name $::env(IR_NET)
set power_file $::env(IR_TILE_POWER)
set dump_file $::env(IR_DUMP)

read_db $odb_file
set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} { error "no net $net_name" }
set out [open $dump_file w]

# wires, vias and pins of the tile's own grid
set vias [dict create]
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL" || $via eq ""} { set via [$box getBlockVia] }
            dict set vias [$via getName] $via
            lassign [$box getViaXY] x y
            puts $out "S [$via getName] $x $y"
        } else {
            puts $out "W [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "W [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
dict for {name via} $vias {
    foreach box [$via getBoxes] {
        puts $out "V $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# cells on the net, with the power of the tile's own run
set watts [dict create]
set handle [open $power_file]
gets $handle
while {[gets $handle row] >= 0} {
    lassign [split $row "\t"] name cell internal switching leakage total
    dict set watts $name $total
}
close $handle
set cells 0
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} { error "no power for $name" }
    lassign [$inst getLocation] x y
    puts $out "I $name [[$inst getMaster] getName] $x $y [$inst getOrient] [[$iterm getMTerm] getName] [dict get $watts $name]"
    incr cells
}
close $out
puts "cells $cells"
puts "DUMP DONE"
