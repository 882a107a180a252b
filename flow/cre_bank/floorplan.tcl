# ============================================================================
# floorplan.tcl : bank outline, memories and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ram     [[ord::get_db] findMaster fakeram_256x64]
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width      [expr {[$ram getWidth] / double($dbu)}]
set ram_height     [expr {[$ram getHeight] / double($dbu)}]
set regfile_width  [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The plan's aspect ratio is kept. The height must hold a column of three
# memories, each on the row and M4 track grid, above a band of cells.
lassign $plan_outline plan_width plan_height
if {$outline_from eq "plan"} {
  set area [expr {$plan_width * $plan_height}]
} else {
  set area [core_area_for $target_utilization]
}
set column_pitch [snap_up $ram_height $y_grid]
set height [snap_up [expr {sqrt($area * $plan_height / $plan_width)}] $y_grid]
set height [expr {max($height, 3 * $column_pitch + $y_grid)}]
set width  [snap_up [expr {$area / $height}] $x_grid]
if {[llength $frozen_outline]} {
  lassign $frozen_outline width height
}
puts "floorplan: $level outline $width x $height um for [format %.0f $area] um2"

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
set rams [macros_of fakeram_256x64]
set regfiles [macros_of fakeregfile_128x64]
set header {}
set bitmaps {}
foreach inst $rams {
  if {[string match $header_pattern [$inst getName]]} {
    lappend header $inst
  } else {
    lappend bitmaps $inst
  }
}
if {[llength $header] != 1 || [llength $bitmaps] != 8 || [llength $regfiles] != 2} {
  error "floorplan: expected one header, eight bitmap and two flags memories"
}

# Bitmap columns on the west and east edges, pins facing inward
set east_x [expr {floor(($width - $ram_width) / $macro_x_grid) * $macro_x_grid}]
set top_y  [expr {floor(($height - $core_margin - $ram_height) / $y_grid) * $y_grid}]
for {set k 0} {$k < 3} {incr k} {
  set y [expr {$top_y - $k * $column_pitch}]
  place_macro -macro_name [[lindex $bitmaps $k] getName] -location [list 0 $y] \
    -orientation MY -exact
  place_macro -macro_name [[lindex $bitmaps [expr {$k + 3}]] getName] \
    -location [list $east_x $y] -orientation R0 -exact
}

# Outer row: pins face sideways with room beside each pin side, and the
# flags memories sit in the middle, next to the B2 logic. Register files are
# mirrored only: unmirrored, their pins fall on M5 tracks, and the router's
# via to such a pin left markers against the supply stripes that abut it.
set row [list \
  [lindex $bitmaps 6] MY $ram_width $ram_height \
  $header              MY $ram_width $ram_height \
  [lindex $regfiles 0] MY $regfile_width $regfile_height \
  [lindex $regfiles 1] MY $regfile_width $regfile_height \
  [lindex $bitmaps 7] R0 $ram_width $ram_height]

set weights {}
set previous_east 1
set used 0.0
foreach {inst orientation w h} $row {
  set pins_west [expr {$orientation eq "R0"}]
  lappend weights [expr {$previous_east + $pins_west}]
  set previous_east [expr {!$pins_west}]
  set used [expr {$used + $w}]
}
lappend weights [expr {$previous_east + 1}]

set free [expr {$east_x - $ram_width - $used}]
set total_weight [tcl::mathop::+ {*}$weights]
set spare [expr {$free - $total_weight * $pin_clearance}]
if {$spare < 0} { error "floorplan: outer row needs [expr {-$spare}] um more width" }

set x $ram_width
set index 0
foreach {inst orientation w h} $row {
  set x [expr {$x + [lindex $weights $index] * ($pin_clearance + $spare / $total_weight)}]
  set x_placed [expr {ceil($x / $macro_x_grid) * $macro_x_grid}]
  set y [expr {floor(($height - $core_margin - $h) / $y_grid) * $y_grid}]
  place_macro -macro_name [$inst getName] -location [list $x_placed $y] \
    -orientation $orientation -exact
  set x [expr {$x + $w}]
  incr index
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin is on the edge facing the replication strip, lanes in
# order, with the scan pairs spread among them.
set lanes [llength [bus_bits lane_valid]]
set port_bits [expr {[llength [bus_bits lane_port]] / $lanes}]
set ports [concat clk rst_n scan_en test_mode [bus_bits notify_valid] [bus_bits notify_ready] \
  [bus_bits notify_data] status_valid [bus_bits status_data]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend ports "lane_valid\[$lane\]"
  for {set bit 0} {$bit < $port_bits} {incr bit} {
    lappend ports "lane_port\[[expr {$lane * $port_bits + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "lane_copy\[[expr {$lane * 64 + $bit}]\]"
  }
  lappend ports "lane_accept\[[expr {2 * $lane}]\]" "lane_accept\[[expr {2 * $lane + 1}]\]"
}

set scan_ins [bus_bits scan_in]
set scan_outs [bus_bits scan_out]
set step [expr {double([llength $ports]) / [llength $scan_ins]}]
for {set chain [expr {[llength $scan_ins] - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(($chain + 0.5) * $step)}]
  set ports [linsert $ports $at [lindex $scan_ins $chain] [lindex $scan_outs $chain]]
}

spread_pins $ports $pin_layer bottom $corner_keepout [expr {$width - $corner_keepout}] \
  $pin_pitch_tracks
write_pin_table $out_dir/pins.tsv
