# ============================================================================
# scan_shift.tcl : netlist of a laid-out level for the shift run
# ============================================================================

set layout $::env(SCAN_LAYOUT)

# A database holds its own libraries, a DEF needs them read first
switch -glob $layout {
  *.odb {
    read_db $layout
  }
  *.def {
    foreach lef $::env(SCAN_LEFS) { read_lef $lef }
    read_def $layout
  }
  default {
    error "scan_shift: cannot read $layout"
  }
}

write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: [llength [[ord::get_db_block] getInsts]] instances of $layout written"
