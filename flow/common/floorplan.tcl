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
