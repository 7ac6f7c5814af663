# ============================================================================
# eco.tcl    Top timing ECO on the routed database
# ============================================================================

source flow/stb_top/setup.tcl
source flow/common/stage.tcl
source tools/repair.tcl
source flow/common/tree.tcl
source flow/common/route.tcl
source flow/stb_top/ports.tcl

set ::clock_tree_built 1
read_db $build_dir/route/$level.odb
read_constraints $level
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ----------------------------------------------------------------------------
# Last router violations
# ----------------------------------------------------------------------------

# A few shorts at the partition corners beside the channel junction outlast
# the router's rounds. The nets they name lose their wires and are routed
# again from their guides, while every other wire stays.
proc violating_nets {report} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    close $handle
    return [dict keys $nets]
}

set block [ord::get_db_block]
set report $build_dir/route/drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    set names [violating_nets $report]
    if {[llength $names] == 0} break
    puts "reroute round $round: [llength $names] nets"
    remove_fillers
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set report $build_dir/final/drc_round$round.rpt
    detailed_route -output_drc $report -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer -verbose 1
    filler_placement $fill_cells
    global_connect
}

# ----------------------------------------------------------------------------
# Timing on extracted wires, from the extractor that sign-off uses
# ----------------------------------------------------------------------------

extract_openroad $build_dir/final/$level.spef

# Inputs on clk against the flat reference (flow/stb_top/ports.tcl)
hold_inputs_against_block
puts "\n==== $level eco: routed, extracted"
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
report_worst_slack -max
report_worst_slack -min

# Nets whose slew breaks its limit at some load, from the extracted wires.
# The global route stage of the top repairs timing alone, so a long net
# beside a partition can end over the limit.
proc slew_violating_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
            set net [get_nets -of_objects [get_pins $pin]]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    return [dict keys $nets]
}

set slew_nets [slew_violating_nets]
puts "eco: [llength $slew_nets] nets over their slew limit"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A round runs only where the routed wires miss setup or slew, or leave
# under 1 ps of hold. Fillers
# make room for the new cells, only touched nets are routed again, and the
# rows are filled once more. A net over its slew limit gets a strong buffer
# at its driver, which then sees only a short wire.
if {$setup_slack < 0 || $hold_slack < 1 || [llength $slew_nets] > 0} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    remove_fillers
    global_route -start_incremental
    foreach name $slew_nets {
        set net [$block findNet $name]
        set place {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
            }
        }
        if {$place eq ""} {
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
            }
        }
        insert_buffer -net $name -buffer_cell BUFx6f_ASAP7_75t_L -location $place \
            -buffer_name slew -net_name slew
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 5
    }

    # Hold to 1 ps on extracted wires, at the ends under it alone. Sign-off
    # read hold up to 0.4 ps below this stage (runs T12 and T13). The plain
    # repair at 3 ps added 1,323 cells for one end 0.04 ps short (run T12).
    repair_hold 1
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/final/drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    extract_openroad $build_dir/final/$level.spef
    puts "\n==== $level eco: after repair"
    report_worst_slack -max
    report_worst_slack -min
    puts "eco: [llength [slew_violating_nets]] nets over their slew limit"
} else {
    puts "eco: nothing to repair"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_stage $level final
report_hold $level final
report_clock_skew -setup
report_clock_skew -hold

write_results $level $build_dir/final
