# ============================================================================
# handoff.tcl    Abstract, constraints and timing views of a routed level
# ============================================================================

source flow/$::env(LEVEL)/setup.tcl
read_db $build_dir/final/$level.odb
set ::clock_tree_built 1
set views $build_dir/handoff

# ----------------------------------------------------------------------------
# Functional constraints for the views
# ----------------------------------------------------------------------------

# The level above drives the clock port through its own tree, so the clock
# keeps no driving cell. Left in, the cell's delay would enter every arc of
# the view and hide hold at the level above.
set sdc [open constraints/$level.func.sdc]
set text [read $sdc]
close $sdc
set lines [lmap line [split $text "\n"] {
    expr {[string match set_driving_cell* $line] ? [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line] : $line}
}]
set sdc [open $views/$level.view.sdc w]
puts $sdc [join $lines "\n"]
close $sdc

read_sdc $views/$level.view.sdc
source $platform/setRC.tcl
read_spef $build_dir/final/$level.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The abstract, netlist and constraints once, with the slow corner's session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_sdc $views/$level.sdc
}

# One corner a session, so that no view takes another corner's delays
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
