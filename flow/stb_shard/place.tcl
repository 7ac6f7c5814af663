# ============================================================================
# place.tcl    Shard global placement, scan chains and repair
# ============================================================================

source flow/stb_shard/setup.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl
source flow/common/spares.tcl

set stage $::env(STAGE)

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

if {$stage eq "gpl"} {
    read_db $build_dir/floorplan/$level.odb
    read_constraints $level
    set_routing_layers -signal $min_layer-$max_layer

    global_placement -timing_driven -routability_driven -density $place_density

    # Chains follow the placed flops. A second, incremental pass takes in
    # the scan wires and the port buffers.
    stitch_scan_chains $scan_band
    buffer_ports
    global_placement -incremental -density $place_density

    # Legal places for the checks and the early sign-off that read this stage
    detailed_placement

    report_stage $level gpl
    write_db      $build_dir/gpl/$level.odb
    write_def     $build_dir/gpl/$level.def
    write_verilog $build_dir/gpl/$level.v
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

if {$stage eq "place"} {
    read_db $build_dir/gpl/$level.odb
    read_constraints $level
    set_routing_layers -signal $min_layer-$max_layer

    # Spares go in after the chains are stitched, so that no chain takes
    # them, and before the tree, which takes their flops as sinks.
    insert_spare_cells $spare_pitch $spare_reach clk

    estimate_parasitics -placement
    repair_design
    detailed_placement
    optimize_mirroring
    fix_spare_cells
    check_placement -verbose

    estimate_parasitics -placement
    report_stage $level place

    # Row loop, row register to row register through compare and compaction.
    # Its slack is against the 150 ps reserve of the margins file.
    foreach side {buy sell} {
        set rows [get_cells u_pipe.${side}_row*]
        puts "\n==== $level place: $side row loop, slack beyond the 150 ps reserve"
        report_checks -from $rows -to $rows -path_delay max -format end
    }

    write_db      $build_dir/place/$level.odb
    write_def     $build_dir/place/$level.def
    write_verilog $build_dir/place/$level.v
}
