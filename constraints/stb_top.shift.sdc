# ============================================================================
# stb_top.shift.sdc    Top-level constraints, scan shift
# ============================================================================

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input, every clock gate is open and the
# test muxes select the test path.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Each shard ties these output bits low (control kind bit 1, response code bit
# 3 and reject reason bits 3:2), so its timing view has no arc to them. The
# flops of the transport and merge stages behind them then capture a constant.
set_case_analysis 0 [get_pins {u_shard*/ctl_data[1] u_shard*/rsp_data[3] u_shard*/rsp_data[48] u_shard*/rsp_data[49]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Shift takes 4,000 ps of the 10,000 ps cycle outside the block at every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus  [at_mean_arrival hclk]

# Chain 72 holds the hclk flops and is timed on hclk.
set core_inputs  {md_valid md_data* cmd_valid cmd_data* rsp_ready ord_ready scan_en test_mode}
set core_outputs {md_ready cmd_ready rsp_valid rsp_data* ord_valid ord_data*}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay  {*}$core -min 0    [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0    [get_ports $core_outputs]

set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready scan_in[72]}]
set_input_delay  {*}$bus -max 4000 $bus_inputs
set_input_delay  {*}$bus -min 0    $bus_inputs
set bus_outputs [get_ports {hrdata* hreadyout hresp scan_out[72]}]
set_output_delay {*}$bus -max 4000 $bus_outputs
set_output_delay {*}$bus -min 0    $bus_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The tester holds both resets inactive through shift. Every path from them
# ends on a functional D input, which scan_en deselects, and test_mode
# bypasses their synchronizers, so the functional bound does not apply.
set_input_delay  {*}$core -max 4000 [get_ports rst_n]
set_input_delay  {*}$core -min 0    [get_ports rst_n]
set_input_delay  {*}$bus  -max 4000 [get_ports hresetn]
set_input_delay  {*}$bus  -min 0    [get_ports hresetn]
set_case_analysis 1 [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The two shift clocks come from separate tester pins with no fixed phase,
# so the functional crossings keep their functional bound and no hold check.
# Every scan chain stays within one clock.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Unrelated clocks, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Bridge data into the bus domain
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Unrelated clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
