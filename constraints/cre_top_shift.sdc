# ============================================================================
# cre_top_shift.sdc : top level constraints, scan shift mode
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: scan enable high, clock gates open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: reset synchronizers bypassed, resets taken from the pins
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset high for the whole shift
set_case_analysis 1 [get_ports rst_n]
# The tester holds the APB reset high for the whole shift
set_case_analysis 1 [get_ports presetn]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 4000 [get_ports {ingress?_valid ingress?_data* egress?_credit_* scan_en test_mode}]
set_input_delay  {*}$core_clock -min 0    [get_ports {ingress?_valid ingress?_data* egress?_credit_* scan_en test_mode}]
set_output_delay {*}$core_clock -max 4000 [get_ports {ingress?_ready egress?_valid egress?_data*}]
set_output_delay {*}$core_clock -min 0    [get_ports {ingress?_ready egress?_valid egress?_data*}]

# ----------------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

set_input_delay  {*}$apb_clock -max 4000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay  {*}$apb_clock -min 0    [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {prdata* pready pslverr interrupt}]
set_output_delay {*}$apb_clock -min 0    [get_ports {prdata* pready pslverr interrupt}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The APB clock's flip-flops form chain 6 and every other chain shifts on the
# core clock (interface datasheet, section 1), so each scan port is timed to
# the clock of its own chain.
set core_scan_inputs  {}
set core_scan_outputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[6]}} { lappend core_scan_inputs $port }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne {scan_out[6]}} { lappend core_scan_outputs $port }
}

set_input_delay  {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs

set_input_delay  {*}$apb_clock  -max 4000 [get_ports {scan_in[6]}]
set_input_delay  {*}$apb_clock  -min 0    [get_ports {scan_in[6]}]
set_output_delay {*}$apb_clock  -max 4000 [get_ports {scan_out[6]}]
set_output_delay {*}$apb_clock  -min 0    [get_ports {scan_out[6]}]

# ----------------------------------------------------------------------------
# Register bridge crossings
# ----------------------------------------------------------------------------

# No chain crosses between pclk and clk, so the functional crossings between
# their flip-flops keep the bound of functional mode, one core cycle, and no
# hold check.
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
# Core to APB side of the same crossings, with the same bound
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
# No hold check from the APB side across the crossing. The clocks are
# asynchronous, and the synchronizers and held words give the same result
# whichever edge takes a change.
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]
# No hold check from the core side across the crossing, for the same reason
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
