# ============================================================================
# synth.tcl : gatesyn synthesis of one level and revision
# ============================================================================

lassign $argv level revision out
if {$level ni {cre_top cre_bank cre_replication} || $revision ni {base final} || $out eq ""} {
    error "usage: gatesyn tools/synth.tcl cre_top|cre_bank|cre_replication base|final OUT"
}
file mkdir $out

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
    set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner. The first threshold named gives the flip-flops and clock cells,
# the others add faster logic; the clock gate is the one the RTL wrapper uses.
set thresholds {R L SL}
set clock_gate ICGx1_ASAP7_75t_R
set platform   $env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set flavours   {R RVT L LVT SL SLVT}

foreach threshold $thresholds {
    set flavour [dict get $flavours $threshold]
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# macros last: their views are in ns and pF
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach threshold $thresholds {
    read_lef -library $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x64.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------

# The platform's own list, and the scan flip-flops, which layout swaps in.
# DFFHQx4 and DFFLQx4 have no scan twin, so every flip-flop that synthesis
# places can later become a scan flip-flop.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

foreach threshold [lrange $thresholds 1 end] {
    lappend barred DFF*_ASAP7_75t_$threshold DHL*_ASAP7_75t_$threshold DLL*_ASAP7_75t_$threshold
}
foreach cell [get_lib_cells ICG*] {
    if {[get_name $cell] ne $clock_gate} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and are neither joined nor dropped as constant,
# so the layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $clock_gate

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set files [lsort [glob rtl/common/*.v]]
set options [list -top $level -include rtl]

switch $level {
    cre_bank {
        lappend files {*}[lsort [glob rtl/bank/*.v]]
    }
    cre_replication {
        lappend files {*}[lsort [glob rtl/replication/*.v]]
    }
    cre_top {
        lappend files {*}[lsort [glob rtl/bank/*.v]]
        lappend files {*}[lsort [glob rtl/replication/*.v]]
        lappend files {*}[lsort [glob rtl/top/*.v]]
        lappend options -blackbox cre_bank -blackbox cre_replication
    }
}

if {$revision eq "final"} {
    lappend options -define CRE_FINAL_DROP=1
}

# trial runs at another lane count
if {[info exists env(SYNTH_LANES)]} {
    lappend options -define CRE_COPY_LANES=$env(SYNTH_LANES)
}

read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers. A latency
# as deep as the expected tree, on ports and registers alike, keeps the
# estimate from charging the tree to every port path.
set_clock_latency 150 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/gates.v
write_register_record $out/registers.tsv

report_results                            > $out/results.txt
report_cell_usage                         > $out/cells.txt
report_estimate -path_count 30            > $out/estimate.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -path_count 20              > $out/paths.txt

set counts [open $out/registers_by_clock.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $counts "$name [llength [all_registers -clock $name -edge_triggered -cells]]"
}
close $counts
