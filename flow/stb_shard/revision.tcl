# ============================================================================
# revision.tcl    Revised shard netlist on the base floorplan
# ============================================================================

source flow/stb_shard/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl

read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints $level

# ----------------------------------------------------------------------------
# Outline, rows, SRAMs and taps as in the base
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
    -die_area  "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

place_srams $sram_places

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Pins of the base
# ----------------------------------------------------------------------------

# The base floorplan's pins, already clear of the straps, are read as they
# stand and not placed again.
read_def -incremental $::env(BASE_FLOORPLAN)

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------

source flow/common/grid.tcl

swap_scan_flops
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/floorplan/$level.odb
write_def $build_dir/floorplan/$level.def
write_abstract_lef -bloat_occupied_layers $build_dir/floorplan/$level.lef
