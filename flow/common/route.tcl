# ============================================================================
# route.tcl    Routing procedures shared by every level
# ============================================================================

# Filler takes every gap that decap leaves, with the filler of the
# threshold voltage around it.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Decap goes in after the global route and before detailed routing, since
# its cells hold M1 shapes that the router must see. The plan, by share of
# the free row area:
#   1. every gap beside a clock tree buffer or inverter, whose edges draw
#      the sharpest current, filled whole;
#   2. every gap in the level's busiest region (bins of 5 um that hold at
#      least 8 cells of the named modules), filled whole;
#   3. every other gap of at least 10 sites, half of its width.
# Gaps under 4 sites, and what is left of the others, take filler. The
# cells are locked, so that the ECO stages' removal of fillers keeps them.
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

proc insert_decap_cells {busy_patterns} {
    global decap_cells
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set bin   [expr {5 * $units}]

    # Busy bins
    set counts [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $busy_patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                dict incr counts "[expr {$x / $bin}] [expr {$y / $bin}]"
                break
            }
        }
    }
    set busy [dict create]
    dict for {key count} $counts {
        if {$count >= 8} { dict set busy $key 1 }
    }

    # Occupied spans by row
    set spans [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set clock [expr {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [inst_drives_clock $inst]}]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $clock]
    }

    set masters [lmap name $decap_cells { $db findMaster $name }]
    set counts  [dict create tree 0 busy 0 elsewhere 0]
    set areas   [dict create tree 0 busy 0 elsewhere 0]
    set free    0
    set index   0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set y    [$box yMin]
        set orientation [$row getOrient]
        set cells [lsort -integer -index 0 [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]]
        set cursor [$box xMin]
        set left_clock 0
        lappend cells [list [$box xMax] [$box xMax] 0]
        foreach cell $cells {
            lassign $cell x0 x1 clock
            if {$x1 <= [$box xMin] || $x0 > [$box xMax]} continue
            set gap_end [expr {min($x0, [$box xMax])}]
            if {$gap_end > $cursor} {
                set width [expr {$gap_end - $cursor}]
                incr free $width
                set centre "[expr {($cursor + $gap_end) / 2 / $bin}] [expr {$y / $bin}]"
                if {$left_clock || $clock} {
                    set kind tree
                    set budget $width
                } elseif {[dict exists $busy $centre]} {
                    set kind busy
                    set budget $width
                } elseif {$width >= 10 * $site} {
                    set kind elsewhere
                    set budget [expr {$width / 2}]
                } else {
                    set budget 0
                }
                set x $cursor
                foreach master $masters {
                    while {[$master getWidth] <= $budget} {
                        set inst [odb::dbInst_create $block $master "decap_$index"]
                        $inst setOrient $orientation
                        $inst setLocation $x $y
                        $inst setPlacementStatus LOCKED
                        incr x [$master getWidth]
                        set budget [expr {$budget - [$master getWidth]}]
                        dict incr counts $kind
                        dict incr areas $kind [$master getWidth]
                        incr index
                    }
                }
            }
            set cursor [expr {max($cursor, $x1)}]
            set left_clock $clock
        }
    }
    global_connect

    set height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight])}]
    set total 0
    foreach kind {tree busy elsewhere} {
        set area [expr {[dict get $areas $kind] * $height / $units / $units}]
        set total [expr {$total + [dict get $areas $kind]}]
        puts [format "insert_decap_cells: %-9s %6d cells, %8.1f um2, %5.1f%% of the free row area" \
            $kind [dict get $counts $kind] $area [expr {100.0 * [dict get $areas $kind] / $free}]]
    }
    puts [format "insert_decap_cells: all       %6d cells, %8.1f um2, %5.1f%% of %.1f um2 free" \
        $index [expr {$total * $height / $units / $units}] [expr {100.0 * $total / $free}] \
        [expr {$free * $height / $units / $units}]]
}

proc inst_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A quarter of the tracks are kept back from the global router for the
# detailed router's pin access and the grid's vias.
set route_adjustment 0.25

# Gcell edges over capacity, from the router's congestion report
proc report_overflow {report} {
    set edges 0
    set tracks 0
    if {![file exists $report]} {
        puts "report_overflow: no gcell edge over capacity"
        return 0
    }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
            incr edges
            incr tracks [expr {$usage - $capacity}]
        }
    }
    close $handle
    puts "report_overflow: $edges gcell edges over capacity by $tracks tracks"
    return $edges
}

proc report_hold {level stage} {
    puts "\n==== $level $stage: hold"
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -format end
}

# Extracted parasitics of the routed wires, read back into the timer
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Netlist, DEF and database of a finished stage
proc write_results {level directory} {
    write_db      $directory/$level.odb
    write_def     $directory/$level.def
    write_verilog $directory/$level.v
}
