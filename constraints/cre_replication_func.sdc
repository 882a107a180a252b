# ============================================================================
# cre_replication_func.sdc : replication partition constraints, functional mode
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]

set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: no test control
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The port queues have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Every port between levels is registered here and on the far side. Of the
# 776 ps left after uncertainty, each partition keeps 296 ps for its register
# and the wire to its pin, and 184 ps cover the top's route, whose longest run
# (350 um) takes about 150 ps with repeaters. A port budget is therefore the
# far register's share and the route, 296 + 184 = 480 ps.

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# copy lanes from the banks
set_input_delay  {*}$core_clock -max 480 [get_ports {bank?_lane_valid* bank?_lane_port* bank?_lane_copy*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {bank?_lane_valid* bank?_lane_port* bank?_lane_copy*}]
set_output_delay {*}$core_clock -max 480 [get_ports bank?_lane_accept*]
set_output_delay {*}$core_clock -min 0   [get_ports bank?_lane_accept*]

# configuration, statistics and reset from the top
set_input_delay  {*}$core_clock -max 480 [get_ports {rst_n config_*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {rst_n config_*}]
set_output_delay {*}$core_clock -max 480 [get_ports status_*]
set_output_delay {*}$core_clock -min 0   [get_ports status_*]

# The egress links leave the block straight from this partition's registers.
# Their output budget is the block's own 440 ps plus 40 ps of route across
# the east margin to the block's pins. The credit returns come from the top's
# port registers, whose register and route take 400 ps.
set_output_delay {*}$core_clock -max 480 [get_ports {egress?_valid egress?_data*}]
set_output_delay {*}$core_clock -min 0   [get_ports {egress?_valid egress?_data*}]
set_input_delay  {*}$core_clock -max 400 [get_ports egress?_credit_*]
set_input_delay  {*}$core_clock -min 0   [get_ports egress?_credit_*]

# test ports, held in this mode
set_input_delay  {*}$core_clock -max 480 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 480 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]
