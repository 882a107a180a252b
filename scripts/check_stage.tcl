# ============================================================================
# check_stage.tcl : gate on a level's stage database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl

# The gate judges the constraints as they stand: the port margins of a
# level's settings serve its repairs only.
unset -nocomplain port_hold_margin port_setup_margin

set pending_file $::env(GATE_PENDING)
set routed       [expr {$stage in {droute finish}}]
set findings     {}

proc finding {check item figure} {
  lappend ::findings [list $check $item $figure]
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Object queries are wrapped while the SDC is read: a query without -quiet
# that returns nothing is a constraint that is silently lost.
set sdc_reading 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::gate_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [gate_COMMAND {*}$args]
    if {$::sdc_reading && "-quiet" ni $args && ![llength $result]} {
      finding sdc "COMMAND [lindex $args end]" "matches nothing"
    }
    return $result
  }]
}
rename ::read_sdc ::gate_read_sdc
proc ::read_sdc {args} {
  set ::sdc_reading 1
  set status [catch {gate_read_sdc {*}$args} message]
  set ::sdc_reading 0
  if {$status} { error $message }
}

load_stage $stage
foreach case_sdc [split [string trim $::env(GATE_CASE_SDC)]] {
  read_sdc $case_sdc
}
set_routing_layers -signal $routing_layers
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
set report_file $out_dir/reports/gate_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report_file
set report [exec cat $report_file]
set unconstrained {}
set listing 0
foreach line [split $report \n] {
  if {[regexp {unconstrained endpoints} $line]} { set listing 1; continue }
  if {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} { lappend unconstrained $pin }
}
# An input port that nothing reads is listed by the timer too; sign-off
# judges those as unread inputs of the structure check instead.
foreach pin $unconstrained {
  set port [get_ports -quiet $pin]
  if {[llength $port] && [get_property $port direction] eq "input"} continue
  finding constrained $pin "endpoint without a timing check"
}
if {[regexp {There are (\d+) unconstrained} $report -> count] && $count != [llength $unconstrained]} {
  finding constrained report "$count endpoints counted, [llength $unconstrained] read from $report_file"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  finding macros check_placement $message
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    finding macros $name "status [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    finding macros $name "turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    finding macros $name "outside the die"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax]
        && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      finding macros $name "overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
set supply_pins {}
set supply_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { lappend pins [$mterm getName] }
    }
    dict set supply_pins $master_name $pins
  }
  foreach pin [dict get $supply_pins $master_name] {
    incr supply_count
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} {
      finding grid "[$inst getName]/$pin" "supply pin on no supply net"
    }
  }
}
if {![dict size $supply_pins] || ![llength [concat {*}[dict values $supply_pins]]]} {
  finding grid masters "no supply pins in any master"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routed_count 0
if {$routed} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr routed_count
    if {[$net getWire] eq "NULL"} {
      finding routing [$net getName] "net without a wire"
    }
  }

  # A routed stage without its DRC report is a failure, not a pass
  set drc_report $out_dir/reports/${stage}_drc.rpt
  if {![file exists $drc_report]} {
    finding routing drc "no report $drc_report"
  } else {
    set violations 0
    foreach line [split [exec cat $drc_report] \n] {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    if {$violations} { finding routing drc "$violations violations in $drc_report" }
  }
}

# ----------------------------------------------------------------------------
# Slack at the stage reached
# ----------------------------------------------------------------------------
if {$routed} {
  routed_parasitics
} else {
  estimate_parasitics -placement
}
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {$setup < 0} {
  set failing [sta::endpoint_violation_count max]
  finding slack setup [format "WNS %.1f ps, TNS %.1f ps, %d endpoints" \
    $setup [sta::total_negative_slack -max] $failing]
}
if {$hold < 0} {
  set failing [sta::endpoint_violation_count min]
  finding slack hold [format "worst %.1f ps, %d endpoints" $hold $failing]
}

# ----------------------------------------------------------------------------
# Findings against the open items
# ----------------------------------------------------------------------------
set rows {}
foreach line [split [exec cat $pending_file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  regexp {^(\S+)\s*(.*)$} $line -> key reason
  lappend rows [list $key $reason]
}

proc covering_row {check item} {
  foreach row $::rows {
    lassign $row key reason
    set parts [split $key :]
    set name [lindex $parts 0]
    set row_check [lindex $parts 1]
    set row_item [join [lrange $parts 2 end] :]
    if {![string match $name $::level] || $row_check ne $check} continue
    if {$row_item ne "" && ![string match $row_item $item]} continue
    return $row
  }
  return {}
}

puts [format "gate: %-16s checked %d timing endpoints, %d macros, %d supply pins, %d routed nets" \
  $level [sta::endpoint_count] [llength $macros] $supply_count $routed_count]

set unlisted 0
set shown {}
foreach entry $findings {
  lassign $entry check item figure
  set row [covering_row $check $item]
  if {[llength $row]} {
    set verdict "covered by pending row [lindex $row 0]"
  } else {
    set verdict "NOT LISTED"
    incr unlisted
  }

  # Long lists of the same kind are counted, and their first lines shown
  set kind "$check $verdict"
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts [format "gate: %-16s %s:%s:%s  %s  -- %s" $level $level $check $item $figure $verdict]
  }
}
dict for {kind count} $shown {
  if {$count > 10} { puts "gate: $level $count findings in all of $kind" }
}
puts [format "gate: %s %s: %d findings, %d not listed in %s" \
  $level $stage [llength $findings] $unlisted $pending_file]
puts "gate: [expr {$unlisted ? {FAIL} : {pass}}]"
exit [expr {$unlisted ? 1 : 0}]
