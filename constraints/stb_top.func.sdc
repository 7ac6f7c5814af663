# ============================================================================
# stb_top.func.sdc    Top-level constraints, functional mode
# ============================================================================

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold  8    [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75   [get_clocks hclk]
set_clock_uncertainty -hold  8    [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan multiplexers, clock-gate test enables and reset bypasses held in their
# functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Port budgets on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Market updates
set_input_delay  {*}$core -max 470 [get_ports {md_valid md_data*}]
set_input_delay  {*}$core -min 0   [get_ports {md_valid md_data*}]
set_output_delay {*}$core -max 470 [get_ports md_ready]
set_output_delay {*}$core -min 0   [get_ports md_ready]

# Commands and responses
set_input_delay  {*}$core -max 590 [get_ports {cmd_valid cmd_data* rsp_ready}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data* rsp_ready}]
set_output_delay {*}$core -max 590 [get_ports {cmd_ready rsp_valid rsp_data*}]
set_output_delay {*}$core -min 0   [get_ports {cmd_ready rsp_valid rsp_data*}]

# Child orders
set_input_delay  {*}$core -max 530 [get_ports ord_ready]
set_input_delay  {*}$core -min 0   [get_ports ord_ready]
set_output_delay {*}$core -max 530 [get_ports {ord_valid ord_data*}]
set_output_delay {*}$core -min 0   [get_ports {ord_valid ord_data*}]

# Test. Chain 72 holds the hclk flops and is timed on hclk below.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 294 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max 294 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 294 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Port budgets on hclk
# ----------------------------------------------------------------------------

set bus [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay  {*}$bus -max 1250 $ahb_inputs
set_input_delay  {*}$bus -min 0    $ahb_inputs
set_output_delay {*}$bus -max 1250 [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$bus -min 0    [get_ports {hrdata* hreadyout hresp}]

# Test chain of the hclk flops
set_input_delay  {*}$bus -max 294  [get_ports {scan_in[72]}]
set_input_delay  {*}$bus -min 0    [get_ports {scan_in[72]}]
set_output_delay {*}$bus -max 294  [get_ports {scan_out[72]}]
set_output_delay {*}$bus -min 0    [get_ports {scan_out[72]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and hresetn reach only the first stage of their own two-stage
# synchronizer. The wire to it is bounded by one period of that clock, and
# hold is not checked on a signal that is resampled. The input delays only
# give each reset its clock.
set_input_delay  {*}$core -max 294  [get_ports rst_n]
set_input_delay  {*}$core -min 0    [get_ports rst_n]
set_input_delay  {*}$bus  -max 1250 [get_ports hresetn]
set_input_delay  {*}$bus  -min 0    [get_ports hresetn]
# Core reset pin to its synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# Resampled core reset, no hold check
set_false_path -hold -from [get_ports rst_n]
# Bus reset pin to its synchronizer
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# Resampled bus reset, no hold check
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The register bridge uses a four-phase request and acknowledge. Request,
# acknowledge and the data that they qualify are bounded by one clk period,
# the shorter one, so that the data settles before the synchronized request
# can be seen. Hold is not checked between unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Unrelated clocks, no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Bridge data into the bus domain
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Unrelated clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
