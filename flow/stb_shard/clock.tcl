# ============================================================================
# clock.tcl    Shard clock tree and timing repair
# ============================================================================

source flow/stb_shard/setup.tcl
source flow/common/stage.tcl
source flow/common/tree.tcl

read_db $build_dir/place/$level.odb
read_constraints $level
set_clock_wires
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The four SRAMs hang on the register tree, fed three levels above the
# leaves nearest to them, so that they are clocked about two buffer delays
# ahead of the flops around them. Every SRAM input needs 50 ps of hold, and
# at the registers' own latency about 500 SRAM pins missed it at FF, while
# the inputs keep over 100 ps of setup slack and the read data over 700.
# The 47 clock gates of the batch, queue and sort entries are balanced
# against the free branches by the builder.
set sram_clocks [detach_macro_clocks clk]

estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25

attach_macro_clocks $sram_clocks BUFx6f_ASAP7_75t_L 3
detailed_placement

# ----------------------------------------------------------------------------
# Timing on the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register latency once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints $level
set_clock_wires
estimate_parasitics -placement

puts "\n==== $level clock: tree as built"
report_clock_skew -setup
report_clock_skew -hold
foreach view $corners {
    puts [format "mean clk latency at %s: %.1f ps" $view [mean_clock_arrival clk $view]]
}
report_worst_slack -max
report_worst_slack -min

# Hold is repaired to 5 ps, which leaves room for the difference between
# estimated and extracted wires. The delay cells (HB*), which the platform
# bars as weak, are freed for hold repair alone.
repair_timing -setup -setup_margin 15
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $level clock
puts "\n==== $level clock: hold"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew -setup

write_db  $build_dir/clock/$level.odb
write_def $build_dir/clock/$level.def
