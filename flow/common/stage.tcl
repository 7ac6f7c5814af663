# ============================================================================
# stage.tcl    Constraints and summary of a layout stage
# ============================================================================

# The functional constraints and the level's design margins, with scan_en
# left free so that repair buffers its tree and times the shift paths for
# hold. Sign-off holds it per mode.
proc read_constraints {level} {
    read_sdc constraints/$level.func.sdc
    if {[file exists constraints/$level.margins.sdc]} {
        read_sdc constraints/$level.margins.sdc
    }
    unset_case_analysis [get_ports scan_en]
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Worst setup paths by group, slack figures, cell counts and the share of
# SLVT cells
proc report_stage {level stage} {
    set block [ord::get_db_block]

    set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
    puts "\n==== $level $stage: timing at SS, $clocks clocks"
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1

    set cells 0
    set slvt  0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set units [$block getDbUnitsPerMicron]
    set area [expr {$area / $units / $units}]
    puts [format "==== %s %s: %d cells, %.0f um2, SLVT %.1f%%" $level $stage $cells $area [expr {100.0 * $slvt / $cells}]]
}
