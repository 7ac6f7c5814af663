# ============================================================================
# stb_link.func.sdc    Link partition constraints, functional mode
# ============================================================================

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35.3 [get_clocks clk]
set_clock_uncertainty -hold  8    [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan multiplexers and clock-gate test enables held in their functional state.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their delay carries 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

# Every partition port runs flop to flop through one top transport stage, so
# the cycle (1176 - 35 ps) is split in half: 588 ps outside this partition
# covers the top's clock-to-output, channel wire and repeaters, and leaves
# 553 ps inside for the port flop and its wire to the edge. The child-order
# ports skip the transport stage and meet the top's ports, whose 530 ps
# budget plus a port buffer and 10 um of wire fits in the same 588 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Synchronous reset from the top's reset pipeline
set_input_delay  {*}$outside -max 588 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Fire and control lanes from the shards
set_input_delay  {*}$outside -max 588 [get_ports {fire*_valid fire*_data* ctl*_valid ctl*_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {fire*_valid fire*_data* ctl*_valid ctl*_data*}]
set_output_delay {*}$outside -max 588 [get_ports {fire*_credit ctl*_credit}]
set_output_delay {*}$outside -min 0   [get_ports {fire*_credit ctl*_credit}]

# Cancel channels to the shards, cancel-done back
set_output_delay {*}$outside -max 588 [get_ports {cxl*_valid cxl*_data*}]
set_output_delay {*}$outside -min 0   [get_ports {cxl*_valid cxl*_data*}]
set_input_delay  {*}$outside -max 588 [get_ports {cxd*_valid cxd*_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {cxd*_valid cxd*_data*}]

# CLOSE commands and responses
set_input_delay  {*}$outside -max 588 [get_ports {cmd_valid cmd_data* rsp_credit}]
set_input_delay  {*}$outside -min 0   [get_ports {cmd_valid cmd_data* rsp_credit}]
set_output_delay {*}$outside -max 588 [get_ports {cmd_credit rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 0   [get_ports {cmd_credit rsp_valid rsp_data*}]

# Child orders, straight to the top's ports
set_output_delay {*}$outside -max 588 [get_ports {ord_valid ord_data*}]
set_output_delay {*}$outside -min 0   [get_ports {ord_valid ord_data*}]
set_input_delay  {*}$outside -max 588 [get_ports ord_ready]
set_input_delay  {*}$outside -min 0   [get_ports ord_ready]

# Status
set_output_delay {*}$outside -max 588 [get_ports sts_ready]
set_output_delay {*}$outside -min 0   [get_ports sts_ready]

# Scan
set_input_delay  {*}$outside -max 588 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 588 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
