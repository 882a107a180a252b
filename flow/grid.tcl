# ============================================================================
# grid.tcl : power grid of a level
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_m5_pitch \
  -offset [expr {$grid_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_m6_pitch \
  -offset [expr {$grid_m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$grid_top_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
    -pitch $grid_m7_pitch -offset $grid_m7_offset -starts_with POWER
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# ----------------------------------------------------------------------------
# Memories and partitions
# ----------------------------------------------------------------------------
set memories {}
foreach name {fakeram_256x64 fakeregfile_128x64} {
  if {[llength [macros_of $name]]} { lappend memories $name }
}
if {[llength $memories]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo [lrepeat 4 $macro_row_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}
if {$grid_top_layer eq "M7" && [llength $grid_partitions]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $grid_partitions
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# The rails' ends at the die edge come out as pins on M1 and M2 too. Only
# the top layer's straps are to be supply pins, so the rest are dropped.
foreach supply {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $grid_top_layer} { odb::dbBox_destroy $box }
    }
  }
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
# Routing blockages keep every third top-layer track free over the whole die.
# They come after the grid, since pdngen drops strap vias next to them.
if {[info exists reserved_layer]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  for {set track 0} {$track < $count} {incr track $reserved_every} {
    set x [expr {$origin + $track * $step}]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
  }
}
