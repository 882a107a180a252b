# ============================================================================
# eco.tcl : late changes of the top level
# ============================================================================

source $flow_dir/$level/clock.tcl

# A buffer in front of load pins, placed at the first of them; the buffer
# that now drives that pin is returned
proc buffer_loads {cell pins name} {
  set block [ord::get_db_block]
  set load [$block findITerm [get_full_name [lindex $pins 0]]]
  lassign [$load getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name
  return [[[$load getNet] getFirstOutput] getInst]
}

# ----------------------------------------------------------------------------
# Strip clock after routing
# ----------------------------------------------------------------------------
# The strip's egress outputs reach the die's ports through two cells of the
# top, so their setup at SS follows the strip's clock. The clock plan aligns
# the strip on estimated wires; routed, it came out 6 ps later at SS than
# planned, and the egress outputs missed setup by 19.9 ps in the final drop
# and 6.7 ps in the base (run 63). Where they miss the floor, the buffer that
# drives the strip's clock pin takes a stronger cell, by trial on the
# extracted wires, and last the pin is tried on the net in front of that
# buffer. The first trial that meets the floor stays, or else the one with
# the most setup, as long as the strip's outputs keep hold at FF over the
# hold margin and its inputs, from the banks, keep setup at SS over the floor.
set strip_clock_name  u_replication
set strip_clock_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                       BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set strip_clock_floor $setup_margin

# Setup at SS of the strip's outputs and of its inputs, hold at FF of its outputs
proc strip_port_slacks {name} {
  set outputs [get_pins $name/* -filter "direction == output"]
  set inputs  [get_pins $name/* -filter "direction == input"]
  set output_setup [get_property [lindex [find_timing_paths -from $outputs -path_delay max -corner slow] 0] slack]
  set output_hold  [get_property [lindex [find_timing_paths -from $outputs -path_delay min -corner fast] 0] slack]
  set input_setup  [get_property [lindex [find_timing_paths -to $inputs -path_delay max -corner slow] 0] slack]
  list $output_setup $output_hold $input_setup
}

routed_parasitics
set strip_pin [[ord::get_db_block] findITerm $strip_clock_name/$clock_plan_pin]
set strip_driver [[$strip_pin getNet] getFirstOutput]
set strip_buffer [expr {$strip_driver eq "NULL" ? "" : [[$strip_driver getInst] getName]}]
lassign [strip_port_slacks $strip_clock_name] strip_setup strip_hold strip_input
puts [format "eco: strip outputs at %.1f ps of setup and %.1f ps of hold, inputs at %.1f ps of setup" \
  $strip_setup $strip_hold $strip_input]
if {$strip_setup < $strip_clock_floor && [string match clock_plan_${strip_clock_name}_* $strip_buffer]} {
  set strip_inst  [[ord::get_db_block] findInst $strip_buffer]
  set strip_net   [$strip_pin getNet]
  set strip_upper [[$strip_inst findITerm A] getNet]
  set strip_cell  [[$strip_inst getMaster] getName]
  set strip_best  [list $strip_cell $strip_setup]
  set trials [lrange $strip_clock_cells [expr {[lsearch $strip_clock_cells $strip_cell] + 1}] end]
  foreach cell [concat $trials none] {
    if {$cell eq "none"} {
      replace_cell [get_cells $strip_buffer] $strip_cell
      $strip_pin disconnect
      $strip_pin connect $strip_upper
    } else {
      replace_cell [get_cells $strip_buffer] $cell
    }
    routed_parasitics
    lassign [strip_port_slacks $strip_clock_name] setup hold input
    puts [format "eco: strip clock pin behind %s: output setup %.1f ps, output hold %.1f ps, input setup %.1f ps" \
      [expr {$cell eq "none" ? [$strip_upper getName] : "$strip_buffer as $cell"}] $setup $hold $input]
    if {$cell eq "none"} {
      $strip_pin disconnect
      $strip_pin connect $strip_net
    }
    if {$hold < $hold_margin || $input < $strip_clock_floor} break
    if {$setup > [lindex $strip_best 1]} { set strip_best [list $cell $setup] }
    if {$setup >= $strip_clock_floor} break
  }
  replace_cell [get_cells $strip_buffer] $strip_cell
  routed_parasitics
}
if {[info exists strip_best] && [lindex $strip_best 0] ne $strip_cell} {
  global_route -start_incremental
  if {[lindex $strip_best 0] eq "none"} {
    $strip_pin disconnect
    $strip_pin connect $strip_upper
    odb::dbInst_destroy $strip_inst
    odb::dbNet_destroy $strip_net
  } else {
    replace_cell [get_cells $strip_buffer] [lindex $strip_best 0]
  }
  detailed_placement
  global_route -end_incremental
  set_routing_layers -signal $routing_layers -clock $clock_layers
  detailed_route -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1]
  routed_parasitics
  lassign [strip_port_slacks $strip_clock_name] strip_setup strip_hold strip_input
  puts [format "eco: %s from %s to %s, strip outputs at %.1f ps of setup and %.1f ps of hold" \
    $strip_buffer $strip_cell [lindex $strip_best 0] $strip_setup $strip_hold]
}

# ----------------------------------------------------------------------------
# Bank clocks after routing, final drop
# ----------------------------------------------------------------------------
# The clock plan aligns the partitions with the top's registers on estimated
# wires. Routed, the final drop's top tree came out 38 ps later at FF than
# that estimate, against 17 ps in the base revision, so the banks' registers
# lay 22 to 38 ps (FF) and 34 to 54 ps (SS) before the top's mean (run 60).
# Flat timing counts the die's ports from the die's mean, which the banks
# dominate, and the ingress inputs then missed hold by 16.3 ps at FF. Each
# bank's clock pin gets delay from buffers chosen by trial on the extracted
# wires, as long as the bank's outputs into the top keep setup slack at SS.
# The strip has a step of its own above.
set routed_clock_banks   {u_bank0 u_bank1 u_bank2 u_bank3}
set routed_clock_cells   {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set routed_clock_rounds  4
set routed_clock_floor   15
set routed_clock_added   {}

# Setup slack at SS of a bank's outputs, hold slack at FF of its inputs
proc bank_port_slacks {name} {
  set outputs [get_pins $name/* -filter "direction == output"]
  set inputs  [get_pins $name/* -filter "direction == input"]
  set setup [get_property [lindex [find_timing_paths -from $outputs -path_delay max -corner slow] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $inputs -path_delay min -corner fast] 0] slack]
  list $setup $hold
}

# A trial buffer's wires are not routed and count as pin loads alone; the
# extraction is made again after each trial, since the edit drops the
# parasitics of the net in front of the pin.
proc trial_bank_buffer {name pin cells} {
  set best ""
  set best_cost [offset_cost [clock_offsets] $name]
  foreach cell $cells {
    set trial routed_clock_${name}_trial
    set inst [buffer_loads $cell [list $pin] $trial]
    if {![string match ${trial}* [$inst getName]]} {
      error "eco: trial buffer $trial not found in front of $name"
    }
    set cost [offset_cost [clock_offsets] $name]
    lassign [bank_port_slacks $name] setup hold
    puts [format "eco: %s with %s in front: offset %.1f ps, output setup %.1f ps, input hold %.1f ps" \
      $name $cell $cost $setup $hold]
    if {$cost < $best_cost && $setup >= $::routed_clock_floor && $hold >= $::hold_margin} {
      set best $cell
      set best_cost $cost
    }
    remove_buffers [$inst getName]
    routed_parasitics
  }
  return $best
}

if {[string match */final $::env(FLOW_OUT)]} {
  source $flow_dir/clock_plan.tcl
  global_route -start_incremental
  routed_parasitics
  report_clock_offsets routed [clock_offsets]
  foreach name $routed_clock_banks {
    set pin [get_pins $name/$clock_plan_pin]
    for {set round 0} {$round < $routed_clock_rounds} {incr round} {
      set offsets [clock_offsets]
      if {[offset_cost $offsets $name] <= $clock_plan_tolerance} break
      if {[dict get $offsets slow $name] < 0 || [dict get $offsets fast $name] < 0} break
      set cell [trial_bank_buffer $name $pin $routed_clock_cells]
      if {$cell eq ""} break
      buffer_loads $cell [list $pin] routed_clock_${name}_$round
      lappend routed_clock_added "$name $cell"
      routed_parasitics
    }
  }
  report_clock_offsets banks [clock_offsets]
  puts "eco: bank clock buffers [join $routed_clock_added {, }]"

  # Clocked input paths in SLVT
  # A delay cell's delay grows about 1.9 times from FF to SS in RVT and 1.6
  # times in SLVT, and the clocked inputs must hold at FF from the die's mean
  # while they meet setup at SS from the top's. The buffers and delay cells
  # between those ports and their registers become SLVT cells of the same
  # footprint, and hold repair below takes SLVT delay cells alone.
  set swapped 0
  set nets [lmap port [get_ports $port_hold_ports] { get_nets -of_objects $port }]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![regexp {^((BUF|HB)\w+)_ASAP7_75t_(R|L|SL)$} $master -> base kind flavor]} continue
      if {$flavor ne "SL"} {
        replace_cell $inst ${base}_ASAP7_75t_SL
        incr swapped
      }
      lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
  puts "eco: $swapped cells on the clocked input paths made SLVT"
  detailed_placement
  global_route -end_incremental
  set_routing_layers -signal $routing_layers -clock $clock_layers
  detailed_route -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1]
  routed_parasitics
  report_clock_offsets placed [clock_offsets]
}

# ----------------------------------------------------------------------------
# Port hold from the die's mean
# ----------------------------------------------------------------------------
# Hold at the clocked inputs and scan inputs is repaired from the die's mean
# at FF, which flat timing takes as the ports' reference, where that lies
# before the top's own. In the base revision the strip's clock step above
# moved the die's mean earlier, and an ingress input missed hold flat by
# 2.5 ps at FF on routed data (run 63).
source $flow_dir/clock_plan.tcl
set die_offset [dict get [clock_offsets] fast die]
if {$die_offset > 0} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-($port_hold_margin + $die_offset)}] \
    [get_ports [concat $port_hold_ports scan_in*]]
  puts [format "eco: port hold counted from %.1f ps before the top's mean" [expr {$port_hold_margin + $die_offset}]]
}

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------
# The routed tree repair that the partitions run took the top's hold from
# +8.1 to +3.9 ps at the ingress queues (run 41), and its setup from +5.5 to
# -18.4 ps (run 43), so the top leaves its tree as routed: its clock slew
# at the registers was 27 ps at sign-off, against 60. Hold is repaired to
# the flow's margin, and setup keeps the margin of the die's ports.
set routed_hold_cells [expr {[string match */final $::env(FLOW_OUT)] ? {HB?xp67_ASAP7_75t_SL} : {}}]
if {[llength $routed_hold_cells]} { unset_dont_use $routed_hold_cells }
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 2 \
  -extract_args [list -ext_model_file $rc_rules] -design_args -case_ports
if {[llength $routed_hold_cells]} { set_dont_use $routed_hold_cells }

# ----------------------------------------------------------------------------
# Clocked input paths after repair, final drop
# ----------------------------------------------------------------------------
# Hold repair from the die's mean adds RVT and LVT buffers to the clocked
# input paths as well, and sign-off read such a path 7 ps worse at SS than
# the flow's extraction (-3.8 against +3.2 ps). Where a clocked input's
# setup at SS is under the floor below, the buffers and delay cells of its
# path become SLVT one at a time, each only while hold at FF from the die's
# mean stays met on every path through it.
set input_setup_floor 12
set input_swaps 0
if {[string match */final $::env(FLOW_OUT)]} {
  routed_parasitics
  set input_ports [lmap port [get_ports $port_hold_ports] { get_full_name $port }]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $input_setup_floor \
                  -group_path_count 400 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port] || [get_full_name $start] ni $input_ports} continue
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set inst [get_cells -of_objects $pin]
      if {![regexp {^((BUF|HB)\w+)_ASAP7_75t_(R|L)$} [get_property $inst ref_name] -> base kind flavor]} continue
      replace_cell $inst ${base}_ASAP7_75t_SL
      set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -through $pin] 0] slack]
      if {$hold < 0} {
        replace_cell $inst ${base}_ASAP7_75t_$flavor
        continue
      }
      incr input_swaps
      set slack [get_property [lindex [find_timing_paths -path_delay max -corner slow \
                  -to [get_property $path endpoint]] 0] slack]
      if {$slack >= $input_setup_floor} break
    }
    puts [format "eco: %s at %.1f ps of setup" [get_full_name [get_property $path endpoint]] $slack]
  }
  puts "eco: $input_swaps cells of the clocked input paths made SLVT after repair"
}

# ----------------------------------------------------------------------------
# Delay cells on short setup paths
# ----------------------------------------------------------------------------
# Port hold repair puts delay cells on the ingress input paths, whose setup
# then ends close to zero. Sign-off read such a path 2.6 ps worse than the
# flow's extraction (-0.97 against +1.6 ps, run 52), so where a register
# misses the floor below, the largest delay cell on its worst path steps
# down one size in place. A step that leaves hold at FF under the hold
# margin is taken back. Sign-off's extraction gave the nets of a 14-level
# path of the final drop's register bridge about 10% more capacitance, and
# read it 15.7 ps worse (-3.8 against +11.9 ps, address_q[10] to
# result_data[9] behind two delay cells, run 64), so the final drop's floor
# is higher; the base top met setup at sign-off with +13.2 ps.
set eco_setup_floor [expr {[string match */final $::env(FLOW_OUT)] ? 20 : 4}]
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
  buffer_loads $port_buffer_cell $logic eco_port_$name
  lappend port_buffered $name
}

# ----------------------------------------------------------------------------
# Hold left over
# ----------------------------------------------------------------------------
# Hold repair can leave a few endpoints behind (RSZ-0064) where setup has
# room. A delay cell goes in front of each such pin, the smallest that
# meets hold at FF and keeps setup at SS above the floor.
set leftover_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set leftover_floor 10
set leftovers {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 \
                -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} continue
  set name [get_full_name $pin]
  set index [llength $leftovers]
  set kept ""
  foreach cell $leftover_cells {
    set inst [buffer_loads $cell [list $pin] eco_hold_trial]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    # scan inputs have no setup check in this mode
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
    remove_buffers [$inst getName]
    if {$setup < $leftover_floor} break
    set kept [list $cell $hold $setup]
    if {$hold >= 0} break
  }
  if {$kept eq ""} {
    puts [format "eco: %s left at hold %.1f ps" $name [get_property $path slack]]
    continue
  }
  buffer_loads [lindex $kept 0] [list $pin] eco_hold_$index
  lappend leftovers "$name [lindex $kept 0]"
  puts [format "eco: %s behind %s, hold %.1f ps, setup %.1f ps" $name {*}$kept]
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
    buffer_loads $chain_head_cell [list $head] eco_scan_head_$index
    lappend chain_heads [get_full_name $head]
  }
}

# The new cells are placed and their nets routed incrementally
detailed_placement
global_route -end_incremental
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1]
puts "eco: port buffers on [join $port_buffered {, }]; delay cells at [join $chain_heads {, }]:\
  [finish_route] router markers, [check_wiring] wiring faults"
