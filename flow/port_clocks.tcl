# ============================================================================
# port_clocks.tcl : clock arrival at the port registers
# ============================================================================

# Registers that an input port reaches or that reach an output port
proc port_register_names {} {
  set names {}
  foreach inst [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  return $names
}

# {pin {corner offset}} of the port registers whose clock arrives more than
# aim after the mean arrival of every register at some corner
proc late_port_registers {aim} {
  set sinks [tree_sinks]
  set ports [port_register_names]
  set late {}
  foreach corner $::corners {
    set total 0.0
    set latency {}
    foreach pin $sinks {
      set time [clock_latency_at $pin $corner]
      dict set latency $pin $time
      set total [expr {$total + $time}]
    }
    set mean [expr {$total / [llength $sinks]}]
    set worst -Inf
    dict for {pin time} $latency {
      if {![dict exists $ports [get_full_name [$pin instance]]]} continue
      set offset [expr {$time - $mean}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > $aim} { dict set late $pin $corner $offset }
    }
    puts [format "port clocks: %s mean %.1f, latest port register %+.1f" $corner $mean $worst]
  }
  return $late
}

# The buffer nearest the register on its clock path that drives one clock
# buffer alone; empty where there is none below a clock gate or the root
proc single_load_buffer {pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} { return "" }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return "" }
    set upper [$input getFirstOutput]
    if {$upper eq "NULL"} { return "" }
    set upper_inst [$upper getInst]
    if {[string match clkbuf* [$upper_inst getName]] && [llength [$input getITerms]] == 2} {
      return $upper_inst
    }
    set net $input
  }
  return ""
}
