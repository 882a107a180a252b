# ============================================================================
# credit_clocks.tcl : parked late change of the final drop's top
# ============================================================================

# Parked: neither the flow nor continuous integration reads this file. It is
# the egress credit registers' clock delay that the final drop's finish
# stage (flow/cre_top/eco.tcl) ran in layout runs 59 to 61 and, for the
# last time, at commit b6d9138. Layout run 63 clocks those registers 20 to
# 23 ps after the mean of the port registers at SS without it, and 56 to 63
# ps after with it, over sign-off's 40 ps (run 64: port register skew 56.8
# ps). It was sourced inside the final drop's branch of eco.tcl, after the
# bank clock trials, where buffer_loads is defined.

# Egress credit registers
# The final drop's tree clocks the 40 egress credit registers at the east
# edge from two leaves of their own, 45 ps before the mean of the port
# registers at SS and 40 ps at FF, against sign-off's 40 ps (run 60). A
# buffer in front of their clock pins, on each leaf, delays them. A BUFx2
# there took their clock slew at TT to 61.8 ps, over sign-off's 60 ps, so
# the buffer is a BUFx4.
set credit_clock_cell BUFx4_ASAP7_75t_L
set credit_clock_nets {}
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^credit_(class|port|valid)_q\\?\[} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  dict lappend leaves [[$clock_pin getNet] getName] [get_pins [$inst getName]/CLK]
}
set index 0
dict for {net pins} $leaves {
  buffer_loads $credit_clock_cell $pins eco_credit_clock_$index
  lappend credit_clock_nets "$net ([llength $pins] pins)"
  incr index
}
puts "eco: credit register clocks delayed on [join $credit_clock_nets {, }]"
