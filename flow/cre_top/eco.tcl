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
