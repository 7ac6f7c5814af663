# ============================================================================
# stb_shard.func.sdc    Shard partition constraints, functional mode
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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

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
# 553 ps inside for the port flop and its wire to the edge. The top times its
# side of each path against the partition's own view.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Synchronous reset from the top's reset pipeline
set_input_delay  {*}$outside -max 588 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Updates and commands from the top
set_input_delay  {*}$outside -max 588 [get_ports {upd_valid upd_data* cmd_valid cmd_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {upd_valid upd_data* cmd_valid cmd_data*}]
set_output_delay {*}$outside -max 588 [get_ports {upd_credit cmd_credit}]
set_output_delay {*}$outside -min 0   [get_ports {upd_credit cmd_credit}]

# Responses to the top
set_output_delay {*}$outside -max 588 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_valid rsp_data*}]
set_input_delay  {*}$outside -max 588 [get_ports rsp_credit]
set_input_delay  {*}$outside -min 0   [get_ports rsp_credit]

# Fire and control lanes to the link
set_output_delay {*}$outside -max 588 [get_ports {fire_valid fire_data* ctl_valid ctl_data*}]
set_output_delay {*}$outside -min 0   [get_ports {fire_valid fire_data* ctl_valid ctl_data*}]
set_input_delay  {*}$outside -max 588 [get_ports {fire_credit ctl_credit}]
set_input_delay  {*}$outside -min 0   [get_ports {fire_credit ctl_credit}]

# Cancel channel from the link, cancel-done back
set_input_delay  {*}$outside -max 588 [get_ports {cxl_valid cxl_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {cxl_valid cxl_data*}]
set_output_delay {*}$outside -max 588 [get_ports {cxd_valid cxd_data*}]
set_output_delay {*}$outside -min 0   [get_ports {cxd_valid cxd_data*}]

# Status
set_output_delay {*}$outside -max 588 [get_ports sts_ready]
set_output_delay {*}$outside -min 0   [get_ports sts_ready]

# Scan
set_input_delay  {*}$outside -max 588 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 588 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
