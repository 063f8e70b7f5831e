# clock tree path of a tile pin in its timing view: {index values} tables by input slew
proc liberty_tree_paths {file pin_name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set templates [dict create]
  foreach {all name index} [regexp -all -inline \
    {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "tile view: $file has no pin $pin_name"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set tables [dict create]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $body -> template values]} {
      error "tile view: $file gives no ${kind}_clock_tree_path for $pin_name"
    }
    dict set tables $kind [list [dict get $templates $template] [split $values ,]]
  }
  return $tables
}

proc table_lookup {table slew} {
  lassign $table index values
  set count [llength $index]
  for {set i 1} {$i < $count - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
