# ============================================================================
# floorplan.tcl : floorplan stage of every level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/scan.tcl

read_libraries
read_verilog $netlist
link_design $level
timing_setup

source $flow_dir/$level/floorplan.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

source $flow_dir/grid.tcl

scan_swap scan_en $scan_excluded
global_connect

save_stage
report_stage
