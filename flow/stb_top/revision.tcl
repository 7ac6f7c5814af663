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
source flow/stb_top/ports.tcl

set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_constraints $level
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Timing of the base layout against the revised views
# ----------------------------------------------------------------------------

extract_openroad $build_dir/final/$level.spef

# Inputs on clk against the flat reference (flow/stb_top/ports.tcl)
hold_inputs_against_block
puts "\n==== $level revision: base layout, revised views"
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -through [get_pins u_shard*/*] -group_path_count 3 -format end

# ----------------------------------------------------------------------------
# Revision field of ID
# ----------------------------------------------------------------------------

# The double-trigger revision reads 0x02 in ID bits 7:0. Each bit that
# differs from the base moves its reader from one tie of the bit's kept pair
# to the other, a change in metal alone. Both nets lose their wires and are
# routed again.
set revision_value 0x02

proc set_revision_ties {value} {
    set block [ord::get_db_block]
    set changed {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [[$block findInst u_bus.u_revision.u_high_$bit] findITerm H]
        set low  [[$block findInst u_bus.u_revision.u_low_$bit] findITerm L]
        lassign [expr {($value >> $bit) & 1 ? [list $high $low] : [list $low $high]}] wanted other
        set from [$other getNet]
        if {$from eq "NULL" || [llength [$from getITerms]] < 2} continue

        set to [$wanted getNet]
        if {$to eq "NULL"} {
            set to [odb::dbNet_create $block "[[$wanted getInst] getName]_out"]
            $wanted connect $to
        }
        $from setDoNotTouch 0
        $to setDoNotTouch 0
        foreach iterm [$from getITerms] {
            if {$iterm eq $other} continue
            $iterm disconnect
            $iterm connect $to
            puts [format "set_revision_ties: bit %d, %s/%s moved from %s (%s) to %s (%s)" $bit \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [[$other getInst] getName] [$from getName] [[$wanted getInst] getName] [$to getName]]
        }
        foreach net [list $from $to] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            $net setDoNotTouch 1
            lappend changed [$net getName]
        }
    }
    puts "set_revision_ties: [llength $changed] nets routed again: $changed"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair runs only where the revised views break setup or leave under 1 ps
# of hold, as in the base's ECO. New cells take room from the fillers, and
# only the nets that they or the ties touch are routed again.
set repair [expr {$setup_slack < 0 || $hold_slack < 1}]
if {$repair} {
    remove_fillers
}
global_route -start_incremental
set_revision_ties $revision_value
if {$repair} {
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 5
    }
    repair_hold 1
    detailed_placement
} else {
    puts "revision: nothing to repair"
}
global_route -end_incremental
detailed_route -output_drc $build_dir/final/drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
if {$repair} {
    filler_placement $fill_cells
}
global_connect
check_placement
extract_openroad $build_dir/final/$level.spef
puts "\n==== $level revision: after the ECO"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_stage $level final
report_hold $level final
write_results $level $build_dir/final
