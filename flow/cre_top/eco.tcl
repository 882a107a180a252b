# ============================================================================
# eco.tcl : late changes of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------
# The routed tree repair that the partitions run took the top's hold from
# +8.1 to +3.9 ps at the ingress queues (run 41), and its setup from +5.5 to
# -18.4 ps (run 43), so the top leaves its tree as routed: its clock slew
# at the registers was 27 ps at sign-off, against 60. Hold is repaired to
# the flow's margin, and setup keeps the margin of the die's ports.
source $flow_dir/$level/clock.tcl
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 2 \
  -extract_args [list -ext_model_file $rc_rules] -design_args -case_ports

# ----------------------------------------------------------------------------
# Delay cells on short setup paths
# ----------------------------------------------------------------------------
# Port hold repair puts delay cells on the ingress input paths, whose setup
# then ends close to zero. Sign-off read such a path 2.6 ps worse than the
# flow's extraction (-0.97 against +1.6 ps, run 52), so where a register
# misses the floor below, the largest delay cell on its worst path steps
# down one size in place. A step that leaves hold at FF under the hold
# margin is taken back.
set eco_setup_floor 4
set delay_steps {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
routed_parasitics
set stepped {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_floor \
                -group_path_count 100 -endpoint_path_count 1] {
  set largest {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(HB[234]xp67)_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> size flavor]} {
      if {$largest eq "" || [string compare $size [lindex $largest 1]] > 0} {
        set largest [list $inst $size $flavor]
      }
    }
  }
  if {$largest eq ""} continue
  lassign $largest inst size flavor
  set name [get_full_name $inst]
  if {$name in $stepped} continue
  set old_cell ${size}_ASAP7_75t_$flavor
  replace_cell $inst [dict get $delay_steps $size]_ASAP7_75t_$flavor
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast \
             -through [get_pins $name/Y]] 0] slack]
  if {$hold < $hold_margin} {
    replace_cell $inst $old_cell
    puts [format "eco: %s kept as %s, hold %.1f ps" $name $old_cell $hold]
  } else {
    lappend stepped $name
    puts [format "eco: %s %s to %s, setup %.1f ps, hold %.1f ps" $name $old_cell \
      [dict get $delay_steps $size] [get_property $path slack] $hold]
  }
}
if {[llength $stepped]} {
  set_routing_layers -signal $routing_layers -clock $clock_layers
  puts "eco: [llength $stepped] delay cells stepped, [finish_route] router markers, [check_wiring] wiring faults"
}

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
# Timing repair may rebuffer an input port's net so that a gate hangs on the
# port itself; sign-off asks for a buffer between every switching port and
# its logic (run 60: presetn drove an AND2 of the reset path). Such loads get
# a buffer of their own.
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffered {}
global_route -start_incremental
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  set logic {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match fake* [$master getName]]} continue
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} continue
    lappend logic $pin
  }
  if {![llength $logic]} continue
  set load [[ord::get_db_block] findITerm [get_full_name [lindex $logic 0]]]
  lassign [$load getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $logic \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_port_$name -net_name eco_port_$name
  lappend port_buffered $name
}

# ----------------------------------------------------------------------------
# APB chain head
# ----------------------------------------------------------------------------
# The APB clock's chain is timed in shift mode against a reference that the
# flow's functional hold repair does not see, and its head missed hold by
# 10.1 ps at FF at sign-off (run 60, scan_in[6] to the first flop's SI).
# A delay cell of about 26 ps at FF goes in front of that SI pin; the scan
# input has no setup check in functional mode and over 170 ps in shift mode.
set chain_head_cell HB3xp67_ASAP7_75t_R
set chain_heads {}
foreach {root ports} $scan_clock_ports {
  foreach index $ports {
    # the scan input's net, followed through buffers to a scan data pin
    set nets [list [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]]
    set head ""
    while {[llength $nets] && $head eq ""} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          set head [get_pins [[$iterm getInst] getName]/SI]
          break
        }
      }
    }
    if {$head eq ""} { error "eco: scan_in\[$index\] reaches no scan data pin at the top" }
    set load [[ord::get_db_block] findITerm [get_full_name $head]]
    lassign [$load getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $chain_head_cell -load_pins [list $head] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_scan_head_$index -net_name eco_scan_head_$index
    lappend chain_heads [get_full_name $head]
  }
}

# ----------------------------------------------------------------------------
# Egress credit registers, final drop
# ----------------------------------------------------------------------------
# The final drop's tree clocks the 40 egress credit registers at the east
# edge from two leaves of their own, 45 ps before the mean of the port
# registers at SS and 40 ps at FF, against sign-off's 40 ps (run 60). A
# buffer in front of their clock pins, on each leaf, delays them. A BUFx2
# there took their clock slew at TT to 61.8 ps, over sign-off's 60 ps, so
# the buffer is a BUFx4.
set credit_clock_cell BUFx4_ASAP7_75t_L
set credit_clock_nets {}
if {[string match */final $::env(FLOW_OUT)]} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^credit_(class|port|valid)_q\\?\[} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    dict lappend leaves [[$clock_pin getNet] getName] [get_pins [$inst getName]/CLK]
  }
  set index 0
  dict for {net pins} $leaves {
    set load [[ord::get_db_block] findITerm [get_full_name [lindex $pins 0]]]
    lassign [$load getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $credit_clock_cell -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_credit_clock_$index -net_name eco_credit_clock_$index
    lappend credit_clock_nets "$net ([llength $pins] pins)"
    incr index
  }
  puts "eco: credit register clocks delayed on [join $credit_clock_nets {, }]"
}

# The new cells are placed and their nets routed incrementally
detailed_placement
global_route -end_incremental
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1]
puts "eco: port buffers on [join $port_buffered {, }]; delay cells at [join $chain_heads {, }]:\
  [finish_route] router markers, [check_wiring] wiring faults"
