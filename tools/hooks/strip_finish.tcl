# laypnr traces opens, dead ends and loops by metal alone, which the rule check does not.
# Each is listed, and any of them fails the stage.
sta::redirect_string_begin
check_wiring -verbose
set wiring_report [sta::redirect_string_end]
set wiring_loops 0
set wiring_faults 0
foreach line [split $wiring_report "\n"] {
  if {[regexp {^(Loop|Open|Dead|Ring|Joint|\S+)\s+(\S+)\s+(M\d|V\d)} $line -> kind]} {
    puts "finish: wiring $line"
    if {$kind eq "Loop"} {
      incr wiring_loops
    } else {
      incr wiring_faults
    }
  }
}
if {![regexp {check_wiring: (\d+) faults} $wiring_report -> wiring_total]} {
  error "finish: the wiring check printed no count"
}
if {$wiring_loops + $wiring_faults != $wiring_total} {
  error "finish: $wiring_total wiring faults counted, but [expr {$wiring_loops + $wiring_faults}] read"
}
puts "finish: $wiring_faults wiring faults, $wiring_loops loops"
incr wiring_faults $wiring_loops
