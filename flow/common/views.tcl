# ============================================================================
# views.tcl    Timing view of a placed partition at one corner
# ============================================================================

# One corner a session, so that no view takes another corner's delays.
source flow/$::env(LEVEL)/setup.tcl
source flow/common/stage.tcl
read_db $build_dir/place/$level.odb
read_constraints $level

# The top drives the clock port through its own tree, so the view leaves
# the port's driving cell out of every arc.
set_drive 0 [get_ports clk]

estimate_parasitics -placement
write_timing_model -library_name $level $build_dir/views/${level}_$corner.lib
