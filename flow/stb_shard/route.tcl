# ============================================================================
# route.tcl    Shard global and detailed routing
# ============================================================================

source flow/stb_shard/setup.tcl
source flow/common/stage.tcl
source flow/common/tree.tcl
source flow/common/route.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

if {$stage eq "grt"} {
    read_db $build_dir/clock/$level.odb
    read_constraints $level
    set_clock_wires
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

    global_route -congestion_report_file $build_dir/grt/congestion.rpt -verbose
    report_overflow $build_dir/grt/congestion.rpt

    estimate_parasitics -global_routing
    puts "\n==== $level grt: before repair"
    report_worst_slack -max
    report_worst_slack -min

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 5
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/grt/congestion.rpt
    report_overflow $build_dir/grt/congestion.rpt

    estimate_parasitics -global_routing
    report_stage $level grt
    report_hold $level grt

    # The ASAP7 technology LEF has no antenna rules and the kit no diode, so
    # this finds nothing. Any violation would be bridged on upper metal.
    if {[check_antennas] > 0} {
        repair_antennas -jumper_only
        check_antennas
    }

    write_db  $build_dir/grt/$level.odb
    write_def $build_dir/grt/$level.def
}

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

if {$stage eq "route"} {
    read_db $build_dir/grt/$level.odb
    read_constraints $level
    set_clock_wires
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

    insert_decap_cells $busy_modules

    detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer -verbose 1
    check_antennas -report_file $build_dir/route/antenna.rpt

    filler_placement $fill_cells
    global_connect
    check_placement

    write_db  $build_dir/route/$level.odb
    write_def $build_dir/route/$level.def
}
