# ============================================================================
# floorplan.tcl : replication strip outline, queues and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width  [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The strip spans both banks and the channel between them, so its width is
# fixed by the bank and its height follows from the utilization.
set bank [read_pin_table $bank_pins]
lassign [dict get $bank outline] bank_width bank_height
set width [expr {2 * $bank_width + $bank_channel}]
lassign $plan_outline plan_width plan_height
if {$outline_from eq "plan"} {
  set area [expr {$plan_width * $plan_height}]
} else {
  set area [core_area_for $target_utilization]
}
set height [snap_up [expr {$area / $width}] $y_grid]
set height [expr {max($height, [snap_up [expr {$regfile_height + 2 * $pin_clearance}] $y_grid])}]

# The egress pins sit on the east edge at two tracks apart, which can set a
# floor under the height.
set m4_step [expr {[[[ord::get_db_tech] findLayer $side_pin_layer] getPitch] / double($dbu)}]
set egress_pins 0
foreach bterm [$block getBTerms] {
  if {[string match egress* [$bterm getName]]} { incr egress_pins }
}
set height [expr {max($height, [snap_up [expr {2 * $m4_step * $egress_pins + 2 * $corner_keepout}] $y_grid])}]
if {[llength $frozen_outline]} {
  lassign $frozen_outline width height
}
puts "floorplan: $level outline $width x $height um for [format %.0f $area] um2"

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Queue memories
# ----------------------------------------------------------------------------
# One row at the east end, halfway up, mirrored so that the pins face east;
# each drain sits in the gap in front of its queue. Unmirrored, the pins of
# a register file fall on M5 tracks, and the router's via to such a pin left
# markers against the supply stripes that abut it.
set queues [macros_of fakeregfile_128x64]
if {[llength $queues] != 8} { error "floorplan: expected eight queue memories" }
if {$queue_gap < $pin_clearance} { error "floorplan: queue gap under the pin clearance" }
set y [snap [expr {($height - $regfile_height) / 2}] $y_grid]
set x [expr {floor(($width - $east_margin - $queue_gap - $regfile_width) / $macro_x_grid) * $macro_x_grid}]
set step [snap_up [expr {$regfile_width + $queue_gap}] $macro_x_grid]
foreach inst [lreverse $queues] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  set x [expr {$x - $step}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each bank's lane pins face that bank at the bank's own offsets: banks 0 and
# 1 lie north, banks 2 and 3 (mirrored) south.
set offsets [list 0 top 0.0 1 top [expr {$bank_width + $bank_channel}] \
  2 bottom 0.0 3 bottom [expr {$bank_width + $bank_channel}]]
foreach {index edge offset} $offsets {
  dict for {name place} $bank {
    if {![string match lane_* $name]} continue
    lassign $place layer x y
    set edge_y [expr {$edge eq "top" ? $height : 0}]
    place_pin -pin_name bank${index}_$name -layer $layer \
      -location [list [expr {$x + $offset}] $edge_y] -force_to_die_boundary
  }
}

set egress {}
for {set link 0} {[$block findBTerm egress${link}_valid] ne "NULL"} {incr link} {
  lappend egress egress${link}_valid {*}[bus_bits egress${link}_data] \
    egress${link}_credit_valid {*}[bus_bits egress${link}_credit_port] egress${link}_credit_class
}
spread_pins $egress $side_pin_layer right $corner_keepout [expr {$height - $corner_keepout}] 2

set west [concat rst_n scan_en test_mode [bus_bits config_credit_init] config_credit_load \
  [bus_bits config_stat_select] [bus_bits status_stat_data] status_credit_error]
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend west $scan_in $scan_out
}
spread_pins $west $side_pin_layer left $corner_keepout [expr {$height - $corner_keepout}] 4
# The clock enters at the middle of the south edge, in the channel between
# the south banks and nearest the top's clock pin: from the west end its tree
# was 420 ps deep, and a tenth of that is lost to the derates on every port
# path.
set clock_x [expr {$bank_width + $bank_channel / 2.0}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x 0] -force_to_die_boundary
write_pin_table $out_dir/pins.tsv
