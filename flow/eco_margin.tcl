# LAST VIOLATORS
# The round's extraction and sign-off's differ by up to 1% on a net, so pins at a
# slew or capacitance limit are judged here with 3% more wire capacitance at the
# slow corner, and the usual repairs follow on the same parasitics.
set margin_spef $eco_prefix.before.spef.slow
set source [open $margin_spef]
set copy [open $margin_spef.margin w]
set units 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * 1.03}] $unit"
    incr units
  }
  puts $copy $line
}
close $source
close $copy
if {$units != 1} {
  error "eco margin: $units C_UNIT lines in $margin_spef"
}
read_spef -corner slow $margin_spef.margin
eco_repair
