# ============================================================================
# clock.tcl    Top clock trees and timing repair
# ============================================================================

source flow/stb_top/setup.tcl
source flow/common/stage.tcl
source tools/repair.tcl
source flow/common/tree.tcl

read_db $build_dir/place/$level.odb
read_constraints $level
set_clock_wires

# Wires are estimated from the extraction rules at this stage and the global
# route (a hook of the layout tool), so that the tree is balanced on the
# clock wires that routing will make.
estimate_from_rules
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
estimate_from_rules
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 15

# The delay cells (HB*), which the platform bars as weak, are freed for hold
# alone.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Input ports
#
# An input's minimum delay counts from the mean register latency, and its
# capture registers are clocked up to the tree's skew later, so most inputs
# into the ingress queues and the router miss hold by 10 to 40 ps. Their
# delay goes once on the port's own net, ahead of the port buffer and its
# fanout, instead of a cell at every load.
#
# Each port that misses grows one size a round (a new cell after HB4) until
# its worst hold slack reaches 20 ps, which covers the 13 ps that global
# routes and extracted wires took from these ends. It grows only while its
# setup slack at SS is 75 ps above the design's worst, since one step added
# up to 68 ps there.
proc worst_port_slack {port delay scenes} {
    set slack ""
    foreach path [find_timing_paths -from $port -path_delay $delay -scenes $scenes \
                      -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set port_hold_target 20
set port_setup_floor [expr {max(15, [sta::worst_slack -max]) + 75}]
puts [format "port hold: target %.1f ps, setup floor %.1f ps" $port_hold_target $port_setup_floor]
set port_chains {}
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set grown 0
    foreach port [all_inputs -no_clocks] {
        set name  [get_full_name $port]
        set chain [expr {[dict exists $port_chains $name] ? [dict get $port_chains $name] : {}}]
        set hold  [worst_port_slack $port min $corners]
        if {$hold eq "" || $hold >= $port_hold_target || ($chain eq "" && $hold >= 0)} continue
        set setup [worst_port_slack $port max SS]
        if {$setup ne "" && $setup < $port_setup_floor} continue

        set last  [lindex $chain end]
        set size  [expr {$last eq "" ? -1 : [lsearch $delay_cells [get_property $last ref_name]]}]
        if {$size >= 0 && $size < [llength $delay_cells] - 1} {
            replace_cell $last [lindex $delay_cells [expr {$size + 1}]]
        } else {
            set net [expr {$last eq "" ? [get_nets -of_objects $port]
                           : [get_nets -of_objects [get_pins -of_objects $last -filter "direction == output"]]}]
            set cell [insert_buffer -net [get_full_name $net] -buffer_cell [lindex $delay_cells 0] \
                          -buffer_name port_hold -net_name port_hold]
            dict lappend port_chains $name [get_cells [get_name $cell]]
        }
        incr grown
    }
    puts "port hold round $round: $grown ports grown"
    if {$grown == 0} break
}

estimate_parasitics -placement
puts "\n==== $level clock: input ports after their delay cells"
puts [format "%-16s %-16s %8s %8s" Port Cells Hold "Setup SS"]
set worst_hold  ""
set worst_setup ""
dict for {name chain} $port_chains {
    set port  [get_ports $name]
    set hold  [worst_port_slack $port min $corners]
    set setup [worst_port_slack $port max SS]
    set worst_hold  [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
    set worst_setup [expr {$worst_setup eq "" ? $setup : min($worst_setup, $setup)}]
    puts [format "%-16s %-16s %8.1f %8.1f" $name [lmap cell $chain {string range [get_property $cell ref_name] 0 2}] $hold $setup]
}
puts [format "port hold: %d ports, %d delay cells, worst hold %.1f ps, worst setup at SS %.1f ps" \
          [dict size $port_chains] [llength [concat {*}[dict values $port_chains]]] $worst_hold $worst_setup]

# Hold aims just under zero, and only ends under that margin get delay
# cells. The plain repair also pads ends that already meet its margin, and
# at the top that padding came to most of the delay cells (records T9 and
# T11). The routed ECO keeps a positive margin.
puts "\n==== $level clock: hold before the general repair"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
repair_hold -0.01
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
