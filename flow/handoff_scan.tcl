# ============================================================================
# handoff_scan.tcl : scan ports of the top traced to their chains
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $out_dir/finish.odb
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Where a scan input ends: a partition's pin or a flip-flop's scan input of
# the top, through buffers only
proc input_end {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend ends [list [$inst getName] [[$inst getMaster] getName] $pin]
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend ends {*}[input_end [$out getNet]] }
      }
    } elseif {[regexp {^SDF} [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend ends [list cre_top cre_top [$inst getName]]
    } else {
      error "views: scan input reaches [$inst getName]/$pin of [[$inst getMaster] getName]"
    }
  }
  return $ends
}

# What drives a scan output: a partition's pin or the top's own output gate,
# through buffers only
proc output_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
    if {[is_buffer $inst]} {
      return [output_source [[$inst findITerm A] getNet]]
    }
    if {[string match scan_out_gate_* [$inst getName]]} {
      return [list cre_top cre_top [$inst getName]]
    }
    error "views: scan output driven by [$inst getName] of [[$inst getMaster] getName]"
  }
  error "views: scan output net [$net getName] has no driver"
}

set out [open $::env(HANDOFF_SCAN_PORTS) w]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} continue
  if {$direction eq "in"} {
    set ends [input_end [$bterm getNet]]
    if {[llength $ends] != 1} { error "views: $name reaches [llength $ends] chains: $ends" }
    set end [lindex $ends 0]
  } else {
    set end [output_source [$bterm getNet]]
  }
  puts $out [join [list $name {*}$end] \t]
}
close $out
