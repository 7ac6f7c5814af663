# ============================================================================
# spares.tcl    Spare cell clusters and kept cells
# ============================================================================

# One cluster: master and count. The library has no 2:1 select, so AO22
# stands in for one, with a spare inverter on its select.
set spare_mix {
    INVx1_ASAP7_75t_L     2
    BUFx2_ASAP7_75t_L     2
    NAND2x1_ASAP7_75t_L   2
    NOR2x1_ASAP7_75t_L    2
    AOI22x1_ASAP7_75t_L   1
    OAI22x1_ASAP7_75t_L   1
    XOR2x1_ASAP7_75t_L    1
    AO22x1_ASAP7_75t_L    1
    DFFHQNx1_ASAP7_75t_L  2
}
set spare_tie TIELOx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Kept cells
# ----------------------------------------------------------------------------

# Cells that repair must neither size, buffer nor remove, with the nets
# that they drive. The nets that they read stay free, the clock among them.
proc keep_cells {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "keep_cells: nothing matches $pattern"
    }
    set_dont_touch $cells
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { set_dont_touch $net }
    }
    puts "keep_cells: [llength $cells] cells match $pattern"
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

proc level_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[string match spare_* [$inst getName]]} continue
        lappend registers $inst
    }
    return $registers
}

# Nearest point of a row to (x, y), in database units
proc nearest_row_point {x y} {
    set best ""
    set best_distance 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px [$box yMin]]
            set best_distance $distance
        }
    }
    return $best
}

# Clusters stand on a square grid of the given pitch over the rows, each
# moved to the nearest row and dropped where no register of the level lies
# within reach. Registers still farther than reach from every cluster then
# get a cluster of their own, the farthest first. Each cluster's inputs are
# tied low by its own tie cell and its flops hang on the clock, so the tree
# builder balances them with the registers. The cells are placed at the
# cluster's point for the legalizer to spread, and fixed afterwards by
# fix_spare_cells.
proc insert_spare_cells {pitch reach clock} {
    global spare_mix spare_tie
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step  [expr {int($pitch * $units)}]
    set limit [expr {$reach * $units}]

    set registers {}
    foreach inst [level_registers] {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y]
    }

    # Grid points near registers
    set points {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            lassign [nearest_row_point $x $y] px py
            set near 0
            foreach register $registers {
                lassign $register rx ry
                if {hypot($rx - $px, $ry - $py) <= $limit} { set near 1; break }
            }
            if {!$near} continue
            set apart 1
            foreach point $points {
                lassign $point qx qy
                if {hypot($qx - $px, $qy - $py) < $step / 2} { set apart 0; break }
            }
            if {$apart} { lappend points [list $px $py] }
        }
    }
    set grid_points [llength $points]

    # Clusters for registers out of reach
    while {1} {
        set worst ""
        set worst_distance 0
        foreach register $registers {
            lassign $register rx ry
            set nearest ""
            foreach point $points {
                lassign $point qx qy
                set distance [expr {hypot($qx - $rx, $qy - $ry)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst_distance} {
                set worst $register
                set worst_distance $nearest
            }
        }
        if {$worst_distance <= $limit} break
        lappend points [nearest_row_point {*}$worst]
    }

    # Cells of each cluster
    set clock_net [[$block findBTerm $clock] getNet]
    set db [ord::get_db]
    set index 0
    set cells 0
    foreach point $points {
        lassign $point px py
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${index}_tie"]
        set low [odb::dbNet_create $block "spare_${index}_low"]
        [$tie findITerm L] connect $low
        $tie setLocation $px $py
        $tie setPlacementStatus PLACED
        foreach {name count} $spare_mix {
            set master [$db findMaster $name]
            set kind [string tolower [lindex [split $name _] 0]]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_$copy"]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low
                    }
                }
                $inst setLocation $px $py
                $inst setPlacementStatus PLACED
                incr cells
            }
        }
        incr cells
        incr index
    }
    global_connect
    keep_cells spare_*

    set level_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} continue
        incr level_cells
    }
    puts [format "insert_spare_cells: %d clusters (%d on the %.0f um grid), %d cells, %.2f%% of %d cells" \
        $index $grid_points $pitch $cells [expr {100.0 * $cells / $level_cells}] $level_cells]
}

# Once legal, spares stay where they are (FIRM is written as FIXED).
proc fix_spare_cells {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set clusters {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        set cluster [lindex [split [$inst getName] _] 1]
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }

    # Reach of the farthest register from its nearest cluster
    set centres {}
    dict for {cluster places} $clusters {
        set sx 0
        set sy 0
        foreach place $places {
            lassign $place x y
            incr sx $x
            incr sy $y
        }
        lappend centres [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
    }
    set worst 0
    foreach inst [level_registers] {
        lassign [$inst getLocation] x y
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    puts [format "fix_spare_cells: %d clusters fixed, farthest register %.1f um from a cluster" \
        [dict size $clusters] [expr {$worst / $units}]]
}
