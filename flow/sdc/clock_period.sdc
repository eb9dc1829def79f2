# clk's period in ps: 689.6 (1.45 GHz) unless CORE_PERIOD_PS names another
# speed grade, 625 for 1.6 GHz
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period [expr {double($::env(CORE_PERIOD_PS))}]
} else {
  set core_period 689.6
}
