# ============================================================================
# cre_top_func.sdc : top level constraints, functional mode
# ============================================================================

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 800   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 24  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use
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

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ingress links
set_input_delay  {*}$core_clock -max 400 [get_ports {ingress?_valid ingress?_data*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {ingress?_valid ingress?_data*}]
set_output_delay {*}$core_clock -max 440 [get_ports ingress?_ready]
set_output_delay {*}$core_clock -min 0   [get_ports ingress?_ready]

# egress links
set_output_delay {*}$core_clock -max 440 [get_ports {egress?_valid egress?_data*}]
set_output_delay {*}$core_clock -min 0   [get_ports {egress?_valid egress?_data*}]
set_input_delay  {*}$core_clock -max 360 [get_ports egress?_credit_*]
set_input_delay  {*}$core_clock -min 0   [get_ports egress?_credit_*]

# test ports, held in this mode
set_input_delay  {*}$core_clock -max 400 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en test_mode scan_in*}]
# scan_in reaches only the scan inputs of scan flip-flops and partitions, which
# take it only while scan_en is high, and scan_en is held low in this mode.
# The hold check stays. Proof: scan_in_unused of make exceptions, on the
# laid-out netlist of every level, finds no flip-flop, memory or output that
# takes scan_in with scan_en at 0.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk]
# The pclk chain keeps a bound on the crossing, but of half a pclk cycle:
# its first scan input is read only in shift mode, which times it on pclk,
# and one core cycle would hold a wire across the die that no register uses.
# Proof: scan_in_unused, whose top run covers the pclk flip-flops of chain 6.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks pclk]
set_output_delay {*}$core_clock -max 440 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]
# Each partition's scan outputs leave through AND gates with scan_en, which
# this mode holds low, so they are constant 0 here. Their timing views keep
# the scan arcs for shift mode and cannot carry the case value inside.
set_case_analysis 0 [get_pins {u_bank?/scan_out[*] u_replication/scan_out[*]}]

# ----------------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

set_input_delay  {*}$apb_clock -max 4000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay  {*}$apb_clock -min 0    [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {prdata* pready pslverr interrupt}]
set_output_delay {*}$apb_clock -min 0    [get_ports {prdata* pready pslverr interrupt}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the reset
# synchronizers. Their paths are bounded to one core cycle so that every
# synchronizer of a reset sees its edge in the same cycle. Assertion:
# reset_assertion of the exception checks testbench (cre_exception_checks)
# finds every synchronizer asserted 800 ps after its pin falls, and every
# block behind it in reset by the second edge of its clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the resets, whose release the synchronizers retime.
# Assertion: reset_release finds every synchronizer output and every block
# behind it still in reset just after the first edge that follows a release.
set_false_path -hold -from [get_ports {rst_n presetn}]
# rst_n also forces ingress{k}_ready and egress{k}_valid low through one gate
# at each port. That assertion is asynchronous and is not a transfer of data:
# the ports follow the reset within two core cycles, inside the 50 cycles of
# the shortest core reset, and a transfer in the cycle that rst_n falls is
# lost in any case (interface datasheet, section 7.1). The forcing paths get
# that bound in place of the one core cycle above. Assertion: port_forcing
# finds every ingress ready and egress valid low from 1,600 ps after rst_n
# falls until it rises.
set_max_delay 1600 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {ingress?_ready egress?_valid}]
# pready falls with presetn at the port, and the APB side samples it on pclk,
# so that path is bounded to one pclk cycle in place of one core cycle.
# Assertion: pready_forcing finds pready low from 10,000 ps after presetn
# falls until it rises.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports pready]

# ----------------------------------------------------------------------------
# Register bridge crossings
# ----------------------------------------------------------------------------

# pclk and clk are asynchronous. Requests and acknowledges cross through
# two-flop synchronizers, and the address, data and response words are held
# until the handshake ends, so only the skew between bits matters. It is
# bounded to one core cycle, below the two cycles of the synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB side of the same crossings, with the same bound
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from the APB side across the crossing. The clocks have no
# phase relation, so the check would time an arbitrary pair of edges, and the
# synchronizers and held words give the same result whichever edge takes a
# change.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from the core side across the crossing, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
