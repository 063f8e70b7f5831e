# laypnr traces opens and dead ends by metal alone, which the rule check does not
set wiring_faults [check_wiring]
puts "finish: $wiring_faults wiring faults"
