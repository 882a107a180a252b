# ============================================================================
# cre_bank_shift.sdc : bank partition constraints, scan shift mode
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: scan enable high, clock gates open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test control
set_case_analysis 1 [get_ports test_mode]
# The top's reset synchronizer follows the reset pin in test mode, and the
# tester holds that pin high for the whole shift.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 4000 [get_ports {notify_valid* notify_data* lane_accept* scan_en test_mode scan_in*}]
set_input_delay  {*}$core_clock -min 0    [get_ports {notify_valid* notify_data* lane_accept* scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 4000 [get_ports {notify_ready* status_valid status_data* lane_valid* lane_port* lane_copy* scan_out*}]
set_output_delay {*}$core_clock -min 0    [get_ports {notify_ready* status_valid status_data* lane_valid* lane_port* lane_copy* scan_out*}]
