# ============================================================================
# floorplan.tcl    Shard outline, SRAMs, pins, grid and scan swap
# ============================================================================

source flow/stb_shard/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl

read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints $level

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
    -die_area  "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------------
# SRAMs and taps
# ----------------------------------------------------------------------------

place_srams $sram_places

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

constrain_pins $pin_groups
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------

source flow/common/grid.tcl
clear_pins_from_straps

swap_scan_flops
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/floorplan/$level.odb
write_def $build_dir/floorplan/$level.def

# Abstract for the top: pins and supply pins as placed, M1 to M6 closed
write_abstract_lef -bloat_occupied_layers $build_dir/floorplan/$level.lef
