# ============================================================================
# revision.tcl    Top ECO for revised partition views
# ============================================================================

# The setup reads the revision's partition views (VIEWS_stb_shard) and the
# base's where the revision keeps them.
source flow/stb_top/setup.tcl
source flow/common/stage.tcl
source tools/repair.tcl
source flow/common/tree.tcl
source flow/common/route.tcl

set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_constraints $level
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Timing of the base layout against the revised views
# ----------------------------------------------------------------------------

extract_openroad $build_dir/final/$level.spef
puts "\n==== $level revision: base layout, revised views"
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -through [get_pins u_shard*/*] -group_path_count 3 -format end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only where the revised views break setup or leave under 1 ps of hold, as
# in the base's ECO. New cells take room from the fillers, and only the nets
# they touch are routed again.
if {$setup_slack < 0 || $hold_slack < 1} {
    remove_fillers
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 5
    }
    repair_hold 1
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/final/drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    extract_openroad $build_dir/final/$level.spef
    puts "\n==== $level revision: after repair"
    report_worst_slack -max
    report_worst_slack -min
} else {
    puts "revision: nothing to repair"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_stage $level final
report_hold $level final
write_results $level $build_dir/final
