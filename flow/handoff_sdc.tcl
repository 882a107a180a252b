# ============================================================================
# handoff_sdc.tcl : constraints of one mode with every value resolved
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set role     $::env(HANDOFF_ROLE)
set written  $::env(HANDOFF_SDC_OUT)
set figures  $::env(HANDOFF_FIGURES)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc slack_text {value} {
  if {[string is double -strict $value]} { return [format %.3f $value] }
  return $value
}

proc worst_slack {corner side args} {
  set worst INF
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Worst slack at every corner, and slack at every port and register input,
# which a constraint that did not come through would change
proc write_figures {file} {
  set out [open $file w]
  foreach corner $::corners {
    foreach side {max min} {
      puts $out "worst $corner $side [slack_text [worst_slack $corner $side]]"
    }
  }
  foreach pin [concat [get_ports *] [all_registers -data_pins]] {
    puts $out "pin [get_full_name $pin] [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]"
  }
  close $out
}

# Port groups: bus indices dropped, link and bank numbers as {k}
proc port_group {name} {
  regsub -all {\d+} [regsub {\[\d+\]$} $name {}] {{k}}
}

proc write_port_report {file} {
  set groups {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_name $port] in {VDD VSS}} continue
    dict lappend groups [list [port_group [get_name $port]] $direction] $port
  }
  set out [open $file w]
  set heading [format "%-28s %-6s %5s" group dir ports]
  foreach side {setup hold} {
    foreach corner $::corners { append heading [format " %14s" "$side $corner"] }
  }
  puts $out $heading
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    set ports [dict get $groups $key]
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set line [format "%-28s %-6s %5d" $group $direction [llength $ports]]
    foreach side {max min} {
      foreach corner $::corners {
        append line [format " %14s" [slack_text [worst_slack $corner $side $from $ports]]]
      }
    }
    puts $out $line
  }
  close $out
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_libraries
read_db $out_dir/finish.odb
read_spef $::env(HANDOFF_SPEF)

# The constraints count port delays from the registers' mean clock arrival,
# which they find only behind a built tree.
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
switch $role {
  write {
    foreach file $::env(HANDOFF_MODE_SDC) { read_sdc $file }
    write_sdc -no_timestamp $written
    write_port_report $::env(HANDOFF_PORTS)
  }
  check {
    # The written file must stand alone
    set channel [open $written]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival} $line]} {
        error "views: $written still needs the constraints' helpers: $line"
      }
    }
    read_sdc $written
  }
  default {
    error "views: unknown role $role"
  }
}

write_figures $figures
puts "views: $level constraints [file tail $written], $role, figures in [file tail $figures]"
