# ----------------------------------------------------------------------
# core_clock.sdc: core clock period of the speed grade
# ----------------------------------------------------------------------

# 800 ps is the 5.0 GBd grade, which the layout is built for. The 4.25 GBd
# grade's sign-off and flat timing set CORE_PERIOD_PS to 941.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 800
}
