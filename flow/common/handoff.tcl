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

# The views are written without driving cells. A driving cell's delay would
# enter every arc of the view and hide hold at the level above, which
# drives these ports through its own tree and repeaters.
set sdc [open constraints/$level.func.sdc]
set text [read $sdc]
close $sdc
set lines [lsearch -all -inline -not -glob [split $text "\n"] set_driving_cell*]
set sdc [open $views/$level.view.sdc w]
puts $sdc [join $lines "\n"]
close $sdc

read_sdc $views/$level.view.sdc
source $platform/setRC.tcl
read_spef $build_dir/final/$level.spef

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The bloated obstruction of a layer reaches past the block's edge wherever
# one supply strap or fill shape does, and so covered every pin on that
# edge, which the level above could then reach only by vias from above.
# Each layer's obstruction is cut back to the outline, and the shapes that
# really cross the outline are added as obstructions of their own.
proc trim_obstructions {lef} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outside [dict create]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                set pieces {}
                if {$y1 > [$die yMax]} { lappend pieces [list $x0 [$die yMax] $x1 $y1] }
                if {$y0 < [$die yMin]} { lappend pieces [list $x0 $y0 $x1 [$die yMin]] }
                if {$x1 > [$die xMax]} { lappend pieces [list [$die xMax] $y0 $x1 $y1] }
                if {$x0 < [$die xMin]} { lappend pieces [list $x0 $y0 [$die xMin] $y1] }
                foreach piece $pieces {
                    dict lappend outside $layer [lmap value $piece {format %.3f [expr {double($value) / $units}]}]
                }
            }
        }
    }

    set width  [format %.3f [expr {double([$die xMax]) / $units}]]
    set height [format %.3f [expr {double([$die yMax]) / $units}]]
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set result {}
    set in_obstruction 0
    set layer ""
    set added 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set x0 [expr {max($x0, 0.0)}]
            set y0 [expr {max($y0, 0.0)}]
            set x1 [expr {min($x1, $width)}]
            set y1 [expr {min($y1, $height)}]
            lappend result [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
            if {[dict exists $outside $layer]} {
                foreach piece [dict get $outside $layer] {
                    lappend result "${indent}RECT  [join $piece { }] ;"
                    incr added
                }
                dict unset outside $layer
            }
            continue
        }
        lappend result $line
    }
    if {[dict size $outside] > 0} {
        error "trim_obstructions: shapes outside the outline on [dict keys $outside], a layer without obstruction"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $result "\n"]
    close $handle
    puts "trim_obstructions: $added shapes cross the outline"
}

# The abstract blocks only the level's own routing layers, so that the level
# above can route over it, and only inside the outline, so that the top's
# notch stays free for the market-data decoder. Each obstruction that spans
# the whole bounding box becomes the outline's polygon.
proc shape_obstructions {lef outline top_layer} {
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set bounds [format "%.3f %.3f %.3f %.3f" 0 0 \
        [tcl::mathfunc::max {*}[lmap {x y} $outline {set x}]] [tcl::mathfunc::max {*}[lmap {x y} $outline {set y}]]]
    set polygon [join [lmap value $outline {format %.3f $value}] " "]
    set result {}
    set in_obstruction 0
    set dropped 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        } elseif {$in_obstruction && [regexp {LAYER\s+(\S+)} $line -> layer]} {
            set tech_layer [$tech findLayer $layer]
            set skip [expr {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_level}]
            if {$skip} {
                incr dropped
                continue
            }
        } elseif {$in_obstruction && $skip} {
            continue
        } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {[llength $outline] > 8 && [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1] eq $bounds} {
                set line "${indent}POLYGON  $polygon ;"
            }
        }
        lappend result $line
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $result "\n"]
    close $handle
    puts "shape_obstructions: $dropped layers above $top_layer dropped"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare cells and the ID's revision ties, by name, cell and place in um, for
# a metal-only change
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] && ![string match u_bus.u_revision.* $name]} continue
        lassign [$inst getLocation] x y
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [[$iterm getNet] getName] }
        }
        lappend rows [format "%-32s %-22s %9.3f %9.3f %-3s %s" $name [[$inst getMaster] getName] \
            [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] \
            [expr {$net eq "" ? "open" : $net}]]
    }
    set handle [open $path w]
    puts $handle [format "# %-30s %-22s %9s %9s %-3s %s" name cell x y orient output]
    puts $handle [join [lsort -dictionary $rows] "\n"]
    close $handle
    puts "write_spare_list: [llength $rows] cells in $path"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The abstract, netlist and constraints once, with the slow corner's session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    trim_obstructions $views/$level.lef
    set outline [expr {[info exists die_outline] ? $die_outline : [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]}]
    shape_obstructions $views/$level.lef $outline $max_layer
    write_sdc $views/$level.sdc
    write_spare_list $views/${level}_spares.txt
}

# One corner a session, so that no view takes another corner's delays
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# The clock tree inside the level: the count of its rising-edge registers on
# clk and their mean clock latency from the clock port, at this corner. The
# level above times its inputs against the mean arrival of every register of
# the block, its partitions' included (flow/stb_top/ports.tcl).
proc write_clock_summary {path} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        incr count
    }
    set handle [open $path w]
    puts $handle "# corner registers mean_latency_ps"
    puts $handle [format "%s %d %.2f" $::corner $count [mean_clock_arrival clk]]
    close $handle
    puts "write_clock_summary: [exec cat $path]"
}
write_clock_summary $views/${level}_$corner.clock
