# ============================================================================
# floorplan.tcl : top outline, partitions, pins and the M7 reservation
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster cre_bank]
set repl_master [[ord::get_db] findMaster cre_replication]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set repl_width  [expr {[$repl_master getWidth] / double($dbu)}]
set repl_height [expr {[$repl_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The strip spans both banks and the channel between them. The channels to
# the strip are the least that keeps every partition on the y grid, and the
# west column takes what the top's own cells need beyond channels and margins.
set bank_channel [expr {$repl_width - 2 * $bank_width}]
set strip_channel [snap_up $channel_minimum $y_grid]
foreach channel [list $bank_channel $strip_channel] {
  if {$channel < 0 || $channel > $channel_maximum} {
    error "floorplan: channel of $channel um outside 0 to $channel_maximum"
  }
}

set height [expr {$south_margin + 2 * $bank_height + 2 * $strip_channel + $repl_height + $core_margin}]
set partition_area [expr {4 * $bank_width * $bank_height + $repl_width * $repl_height}]
set own [design_figures_netlist]
set needed [expr {[dict get $own cell_area] / ($own_utilization - $tap_width / $tap_distance)}]
set west [expr {($needed + $partition_area) / $height - $repl_width - $east_margin}]
set west [snap_up [expr {max($west, $west_minimum)}] $x_grid]
set width [expr {$west + $repl_width + $east_margin}]
puts "floorplan: $level outline $width x $height um, west column $west um,\
  channels $bank_channel and $strip_channel um"

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set banks [macros_of cre_bank]
set strip [macros_of cre_replication]
if {[llength $banks] != 4 || [llength $strip] != 1} {
  error "floorplan: expected four banks and one replication partition"
}
set repl_y [expr {$south_margin + $bank_height + $strip_channel}]
set north_y [expr {$repl_y + $repl_height + $strip_channel}]
set east_x [expr {$west + $bank_width + $bank_channel}]
foreach inst $banks x [list $west $east_x $west $east_x] \
    y [list $north_y $north_y $south_margin $south_margin] orientation {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
place_macro -macro_name [[lindex $strip 0] getName] -location [list $west $repl_y] \
  -orientation R0 -exact

# ----------------------------------------------------------------------------
# M7 straps
# ----------------------------------------------------------------------------
# Strap centres sit on the two free tracks of each group of three; the
# reserved tracks are blocked once the grid is built.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
lassign [[$block findTrackGrid $reserved] getGridPatternX 0] origin count step
set grid_m7_offset [expr {($origin + $step) / double($dbu)}]
if {round($grid_m7_pitch * $dbu) % ($reserved_every * $step)} {
  error "floorplan: M7 strap pitch is not a whole number of track groups"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Egress pins continue the strip's own pins straight across the east margin.
set repl [read_pin_table $repl_pins]
dict for {name place} $repl {
  if {![string match egress* $name]} continue
  lassign $place layer x y
  place_pin -pin_name $name -layer $layer -location [list $width [expr {$repl_y + $y}]] \
    -force_to_die_boundary
}

set ingress {}
for {set link 0} {[$block findBTerm ingress${link}_valid] ne "NULL"} {incr link} {
  lappend ingress ingress${link}_valid ingress${link}_ready {*}[bus_bits ingress${link}_data]
}
spread_pins $ingress $side_pin_layer left $corner_keepout [expr {$height - $corner_keepout}] \
  $pin_pitch_tracks

# South pins are spread over the whole edge, each under the partition pin
# that it feeds. Clock and test pins, which reach across the die, sit
# in the middle, and the other pins of the top's own logic at the west end.
set south [concat pclk presetn psel penable pwrite [bus_bits paddr] [bus_bits pwdata] \
  [bus_bits prdata] pready pslverr interrupt clk rst_n scan_en test_mode]
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend south $scan_in $scan_out
}
set keyed {}
foreach port $south {
  set x [expr {$port in $south_centre_pins ? round($width * $dbu / 2) : 0}]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {$port in $south_centre_pins} break
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set x [lindex [$iterm getAvgXY] 1]
      break
    }
  }
  lappend keyed [list $x $port]
}
set south [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
spread_pins $south $south_pin_layer bottom $corner_keepout [expr {$width - $corner_keepout}] \
  $south_pitch_tracks

# ----------------------------------------------------------------------------
# Channel entrances
# ----------------------------------------------------------------------------
# Every wire from the west column to the partitions' channel pins turns the
# corners where the channels meet the column. With cells packed up to those
# corners the router left 5 to 30 markers there on M2 to M6 and did not
# converge (run 59, base top), so the cells keep off a strip beside each
# channel entrance. The blockage is soft, since the row ends' fixed cells
# lie under it.
set entrance_width  3.456
set entrance_reach  4.32
foreach {low high} [list [expr {$south_margin + $bank_height}] $repl_y \
                         [expr {$repl_y + $repl_height}] $north_y] {
  set entrance [odb::dbBlockage_create $block \
    [expr {round(($west - $entrance_width) * $dbu)}] [expr {round(($low - $entrance_reach) * $dbu)}] \
    [expr {round($west * $dbu)}] [expr {round(($high + $entrance_reach) * $dbu)}]]
  $entrance setSoft
}
