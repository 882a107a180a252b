# ============================================================================
# flat_timing.tcl : timing of the top with its partitions read flat
# ============================================================================

proc fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc nonempty_report {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "report $path is missing or empty"
  }
}

proc read_cell_lefs {platform} {
  read_lef [input_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach tag {R L SL} {
    read_lef [input_file $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach memory {fakeram_256x64 fakeregfile_128x64} {
    read_lef [input_file $platform/lef/$memory.lef]
  }
}

proc read_cell_liberty {platform corner} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner \
        [input_file $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]]
    }
  }
  foreach memory {fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner [input_file $platform/lib/NLDM/$memory.lib]
  }
}

set platform [setting FLAT_PLATFORM]
set out_dir  [setting FLAT_OUT]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Placed inputs
# ----------------------------------------------------------------------------
# Before a full run no level has a final netlist or SPEF. With FLAT_EXPORT_DB
# set, one level's netlist and placement estimate are written from its
# placed database instead, and the session ends there; with FLAT_EXPORT_ROUTED
# as well, the parasitics are extracted from its routed database. Liberty is read
# first, because without it the estimate is written with capacitances a
# billion times too large.
if {[info exists ::env(FLAT_EXPORT_DB)]} {
  read_cell_lefs $platform
  define_corners slow
  read_cell_liberty $platform slow
  foreach lef [expr {[info exists ::env(FLAT_EXPORT_LEFS)] ? $::env(FLAT_EXPORT_LEFS) : ""}] {
    read_lef [input_file $lef]
  }
  read_db [input_file $::env(FLAT_EXPORT_DB)]

  source $platform/setRC.tcl
  set netlist [setting FLAT_EXPORT_NETLIST]
  set spef    [setting FLAT_EXPORT_SPEF]
  file mkdir [file dirname $netlist] [file dirname $spef]
  write_verilog $netlist
  if {[info exists ::env(FLAT_EXPORT_ROUTED)] && $::env(FLAT_EXPORT_ROUTED)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  } else {
    estimate_parasitics -placement -spef_file $spef
  }
  nonempty_report $netlist
  nonempty_report $spef
  exit 0
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
set mode     [setting FLAT_MODE]
set corner   [setting FLAT_CORNER]
set sdc_file [input_file [setting FLAT_SDC]]
set data     [setting FLAT_DATA]
set top      cre_top
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_TOP_SPEF]
set block_spefs [setting FLAT_BLOCK_SPEFS]
set tree_built [expr {[info exists ::env(FLAT_TREE)] && $::env(FLAT_TREE)}]

set prefix  $out_dir/${mode}_$corner
set reports {summary setup.rpt hold.rpt crossing_setup.rpt crossing_hold.rpt}
foreach report $reports {
  file delete $prefix.$report
}

if {[llength $block_spefs] % 2} {
  fail "FLAT_BLOCK_SPEFS takes pairs of instance and file"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The memories have a typical view only, which serves both corners. The
# partitions' own views are not read, so that their netlists are linked.
read_cell_lefs $platform
define_corners $corner
read_cell_liberty $platform $corner

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
foreach netlist $netlists {
  read_verilog [input_file $netlist]
}
# The hierarchy is kept for read_spef -path
if {[catch {link_design -hier $top} message]} {
  fail "$top does not link: $message"
}

read_spef [input_file $top_spef]
set boundary_pins {}
foreach {instance spef} $block_spefs {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in $top"
  }
  read_spef -path $instance [input_file $spef]
  lappend boundary_pins {*}[get_pins $instance/*]
}

# Drivers without loads and tie cells have no wire to annotate. Any other
# driver without parasitics fails the run.
proc load_count {object} {
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} { return 0 }
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no count of unannotated drivers in the annotation report"
}
set tie_drivers 0
set open_drivers 0
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    fail "unannotated driver $name not found in the design"
  }
  if {[load_count $object] == 0} {
    incr open_drivers
  } elseif {[get_property $object is_port] == 0
            && [string match TIE* [get_property [get_cells -of_objects $object] ref_name]]} {
    incr tie_drivers
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] drivers have no parasitics, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the constraints
# take from the built tree only when one exists.
set clock_tree_built $tree_built
read_sdc $sdc_file

# Without a built tree a propagated clock would be timed through one net to
# every register, so placed data is timed with ideal clocks.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The memories sit inside the partitions, whose own constraints give them
# twice the derate for their typical-only view. The top's constraints do not
# name them, so the same derate is set here.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late  -cell_delay 1.10 $memories
  set_timing_derate -late  -cell_check 1.10 $memories
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach figure [list $setup_wns $hold_wns] {
  if {![string is double -strict $figure] || abs($figure) > 1e6} {
    fail "no constrained path in mode $mode"
  }
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $prefix.hold.rpt

# ----------------------------------------------------------------------------
# Paths across level boundaries
# ----------------------------------------------------------------------------
# Every path through a partition pin is taken; its level pair is that of the
# start and end points, with the top for anything outside the partitions.
set partitions [dict keys $block_spefs]

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match $instance/* $name]} { return $instance }
  }
  return $::top
}

proc crossing_paths {delay} {
  set worst {}
  foreach path [find_timing_paths -through $::boundary_pins -path_delay $delay \
                  -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set from  [level_of [get_property $path startpoint]]
    set to    [level_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key   "$from $to"
    if {![dict exists $worst $key]} {
      dict set worst $key [list $slack 1 [get_full_name [get_property $path startpoint]] \
                             [get_full_name [get_property $path endpoint]]]
    } else {
      dict set worst $key [lreplace [dict get $worst $key] 1 1 \
                             [expr {[lindex [dict get $worst $key] 1] + 1}]]
    }
  }
  return $worst
}

set crossing_setup [crossing_paths max]
set crossing_hold  [crossing_paths min]
if {![dict size $crossing_setup] || ![dict size $crossing_hold]} {
  fail "no path crosses a partition boundary in mode $mode"
}

report_checks -through $boundary_pins -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} > $prefix.crossing_setup.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} > $prefix.crossing_hold.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $prefix.summary w]
puts $summary "flat timing of $top, mode $mode, corner $corner, $data data"
puts $summary ""
if {$tree_built} {
  set reference [lindex [at_mean_arrival clk] end]
  puts $summary [format "%-22s %10.1f" clk_mean_arrival_ps [mean_clock_arrival clk $corner]]
  puts $summary [format "%-22s %s" clk_reference_pin [get_full_name $reference]]
}
puts $summary [format "%-22s %10.1f" setup_wns_ps $setup_wns]
puts $summary [format "%-22s %10.1f" setup_tns_ps $setup_tns]
puts $summary [format "%-22s %10.1f" hold_wns_ps $hold_wns]
puts $summary [format "%-22s %10.1f" hold_tns_ps $hold_tns]
puts $summary [format "%-22s %10d" tie_drivers $tie_drivers]
puts $summary [format "%-22s %10d" unloaded_drivers $open_drivers]
puts $summary [format "%-22s %10s" clocks [expr {$tree_built ? "propagated" : "ideal"}]]
foreach {title table} [list setup $crossing_setup hold $crossing_hold] {
  puts $summary ""
  puts $summary "worst $title paths across levels, among the worst 2000 endpoints of each group"
  puts $summary [format "%-14s %-14s %9s %6s  %s" from to slack_ps paths "worst startpoint -> endpoint"]
  set rows [lsort -real -index 1 [lmap {key value} $table { list $key [lindex $value 0] $value }]]
  foreach row $rows {
    lassign [lindex $row 0] from to
    lassign [lindex $row 2] slack count start end
    puts $summary [format "%-14s %-14s %9.1f %6d  %s -> %s" $from $to $slack $count $start $end]
  }
}
close $summary

foreach report $reports {
  nonempty_report $prefix.$report
}
puts "flat timing: mode $mode corner $corner: setup WNS [format %.1f $setup_wns] ps,\
  TNS [format %.1f $setup_tns] ps, hold WNS [format %.1f $hold_wns] ps ($data data)"
exit 0
