# ============================================================================
# floorplan.tcl    SRAM and pin placement from a level's settings
# ============================================================================

# Each entry of places is master, index, orientation, x and y. Instances of
# one master are taken in name order (bank 0 before bank 1, buy before sell).
proc place_srams {places} {
    set block [ord::get_db_block]
    foreach {master index orientation x y} $places {
        set names [lsort -dictionary [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            $inst getName
        }]]
        set name [lindex $names $index]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [$block findInst $name] setPlacementStatus LOCKED
        puts "place_srams: $name $orientation at $x $y"
    }
}

# Each group of port patterns is kept together, in bit order, in its region
# of the edge (edge:begin-end in microns).
proc constrain_pins {groups} {
    set block [ord::get_db_block]
    foreach {region patterns} $groups {
        set names {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    break
                }
            }
        }
        set names [lsort -dictionary $names]
        set_io_pin_constraint -pin_names $names -region $region
        set_io_pin_constraint -pin_names $names -group -order
    }
}

# The grid is built after the pins, and straps that reach the die edge to
# meet the last rail can land on a pin. Each such pin moves along its edge,
# by whole tracks, to the nearest place clear of every strap and pin.
proc clear_pins_from_straps {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tech  [ord::get_db_tech]

    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set moved 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        lassign [lindex $pins $index] name layer x0 y0 x1 y1
        set tech_layer [$tech findLayer $layer]
        set pitch [$tech_layer getPitch]
        # Straps are wide metal and keep the spacing of their width from a
        # pin. Pins keep plain spacing from each other.
        set spacing [$tech_layer getSpacing]
        set wide    [$tech_layer getSpacing [expr {10 * [$tech_layer getWidth]}] 0]
        if {[pin_is_clear $layer $x0 $y0 $x1 $y1 $straps {} $wide]} continue

        set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
        set others [lmap other $pins { expr {[lindex $other 0] eq $name ? [continue] : [lrange $other 1 end]} }]
        set found 0
        foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
            set shift [expr {$step * $pitch}]
            lassign [expr {$vertical ? [list $shift 0] : [list 0 $shift]}] dx dy
            set box [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
            if {![pin_is_clear $layer {*}$box $straps {} $wide]} continue
            if {![pin_is_clear $layer {*}$box {} $others $spacing]} continue
            lset pins $index [list $name $layer {*}$box]
            place_pin -pin_name $name -layer $layer -pin_size \
                [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]] \
                -location [list [expr {($x0 + $x1 + 2 * $dx) / 2.0 / $units}] [expr {($y0 + $y1 + 2 * $dy) / 2.0 / $units}]]
            set found 1
            incr moved
            break
        }
        if {!$found} {
            error "clear_pins_from_straps: no free place for $name near its strap"
        }
    }
    puts "clear_pins_from_straps: $moved pins moved"
}

proc pin_is_clear {layer x0 y0 x1 y1 straps pins clearance} {
    foreach shape [concat $straps $pins] {
        lassign $shape other sx0 sy0 sx1 sy1
        if {$other ne $layer} continue
        if {$sx0 < $x1 + $clearance && $x0 - $clearance < $sx1 && $sy0 < $y1 + $clearance && $y0 - $clearance < $sy1} {
            return 0
        }
    }
    return 1
}
