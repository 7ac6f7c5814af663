# ============================================================================
# tree.tcl    Clock tree procedures shared by every level
# ============================================================================

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average clock layer, which is 2.7 times as resistive.
proc set_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put macro clock pins on a tree of their own, clocked
# well ahead of the registers. They leave the clock net before the tree is
# built and join a leaf net of the register tree afterwards.
proc detach_macro_clocks {pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name $pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend detached [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    puts "detach_macro_clocks: [llength $detached] pins"
    return $detached
}

# Leaf nets below a clock net, through tree buffers and inverters but not
# through clock gates, each with its driver and whether it is inverted
proc clock_leaves {net {inverted 0}} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [lindex [lmap pin [$inst getITerms] {
                expr {[$pin isOutputSignal] ? $pin : [continue]}
            }] 0]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set flip [expr {[string match *INV* $master] ? !$inverted : $inverted}]
            lappend leaves {*}[clock_leaves [$output getNet] $flip]
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves [list $net $inverted]
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Each pin gets a buffer of its own, fed from the tree the given number of
# levels above the nearest upright register leaf, so that the macro is
# clocked that many buffer delays, less its own one, ahead of the registers
# around it. Hung straight on a leaf net, the 25 fF pin slowed that leaf.
proc attach_macro_clocks {detached master levels} {
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster $master]
    set index  0
    foreach entry $detached {
        lassign $entry iterm root
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach leaf [clock_leaves $root] {
            lassign $leaf net inverted
            set driver [net_driver $net]
            if {$inverted || $driver eq ""} continue
            lassign [$driver getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "attach_macro_clocks: no register leaf below [$root getName]"
        }

        # Up the tree through buffers, never past the root net
        set feed $best
        for {set level 0} {$level < $levels} {incr level} {
            set driver [net_driver $feed]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set feed [[$driver findITerm A] getNet]
        }

        set inst [odb::dbInst_create $block $buffer "clkbuf_macro_$index"]
        set net  [odb::dbNet_create $block "clknet_macro_$index"]
        $net setSigType CLOCK
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
        $iterm connect $net
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        puts [format "attach_macro_clocks: %s/%s from %s, %d levels above %s, %.1f um away" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] \
            $level [$best getName] [expr {double($best_distance) / $units}]]
        incr index
    }
    global_connect
}
