# ============================================================================
# clock.tcl    Top clock trees and timing repair
# ============================================================================

source flow/stb_top/setup.tcl
source flow/common/stage.tcl
source flow/common/tree.tcl

read_db $build_dir/place/$level.odb
read_constraints $level
set_clock_wires
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# clk reaches the top's own registers and the clock pins of the five
# partitions. Each partition pin is a sink whose insertion delay is the
# latency of the partition's own tree, as its timing view gives it, so the
# builder balances the partitions' registers against the top's. hclk reaches
# only the bus slave and the bus half of the register bridge.
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25

# ----------------------------------------------------------------------------
# Timing on the trees
# ----------------------------------------------------------------------------

# Port budgets count from the mean register latency once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints $level
set_clock_wires
estimate_parasitics -placement

puts "\n==== $level clock: trees as built"
report_clock_skew -setup
report_clock_skew -hold
foreach clock {clk hclk} {
    foreach view $corners {
        puts [format "mean %s latency at %s: %.1f ps" $clock $view [mean_clock_arrival $clock $view]]
    }
}
foreach pin [get_pins {u_shard*/clk u_link/clk}] {
    foreach view $corners {
        report_arrival -scene $view $pin
    }
}
report_worst_slack -max
report_worst_slack -min

# Hold is repaired to 5 ps, which leaves room for the difference between
# estimated and extracted wires. The delay cells (HB*), which the platform
# bars as weak, are freed for hold alone.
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
