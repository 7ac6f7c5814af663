# ============================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every DFFHQNxN takes the place of its SDFHxN twin, which has the same D, CLK
# and QN pins. SE joins scan_en, and SI stays open until the chains are cut.
proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} continue
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set pins {}
        foreach pin {D CLK QN} {
            dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr count
    }
    puts "swap_scan_flops: $count flops take scan flops"
    return $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
            set input [$gate findITerm CLK]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_source [$input getNet]]
            }
        }
    }
    return ""
}

# A flop that samples an input port or a flop on another clock net is taken
# for the first stage of a synchronizer. Where a buffer or an inverter
# drives the data, which timing-driven placement may put between the two
# stages of a crossing, the flop behind it counts if its clock comes from
# another clock port.
proc first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    if {[llength [$data getBTerms]]} { return 1 }
    set clock [[$inst findITerm CLK] getNet]
    foreach iterm [$data getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [$iterm getInst]
        set source_clock [$source findITerm CLK]
        if {$source_clock ne "NULL" && [[$source getMaster] isSequential] && [$source_clock getNet] ne $clock} {
            return 1
        }
        if {[regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            set behind [source_flop $source]
            if {$behind ne "" && [clock_source [[$behind findITerm CLK] getNet]] ne [clock_source $clock]} {
                return 1
            }
        }
    }
    return 0
}

# The flop behind a chain of buffers and inverters, or none
proc source_flop {cell} {
    while {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
        set cell ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
        }
        if {$cell eq ""} { return "" }
    }
    if {[$cell findITerm CLK] ne "NULL" && [[$cell getMaster] isSequential]} { return $cell }
    return ""
}

# Flops are ordered along a serpentine over bands of the given height, per
# clock domain, and the order is cut into chains of equal length, one for
# each free scan_in/scan_out pair. Chains invert at every stage (SI from QN).
proc stitch_scan_chains {band_height} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set band  [expr {round($band_height * $units)}]

    # Flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [list $row $key $inst]
    }

    # Chains shared out by flop count, over the scan inputs that nothing reads
    # yet (at the top, those of the partitions are taken)
    set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]]} continue
        $bterm getName
    }]]
    set total 0
    dict for {clock flops} $domains { incr total [llength $flops] }
    if {[dict size $domains] > [llength $ports]} {
        error "stitch_scan_chains: [dict size $domains] clock domains for [llength $ports] chains"
    }

    # Every domain gets a chain at least, and the largest takes what is left.
    set shares {}
    dict for {clock flops} $domains {
        dict set shares $clock [expr {max(1, round(double([llength $flops]) / $total * [llength $ports]))}]
    }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
    dict set shares $largest [expr {[dict get $shares $largest] + [llength $ports] - [tcl::mathop::+ {*}[dict values $shares]]}]

    # Larger domains take the lower ports, so at the top the hclk chain is
    # the last one, which the constraints time on hclk.
    set sizes [lmap clock [dict keys $domains] { list [llength [dict get $domains $clock]] $clock }]
    set chains {}
    foreach size [lsort -integer -decreasing -index 0 $sizes] {
        set clock [lindex $size 1]
        set flops [dict get $domains $clock]
        set count [llength $flops]
        set share [dict get $shares $clock]
        set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
            lindex $item 2
        }]
        for {set k 0} {$k < $share} {incr k} {
            set first [expr {$k * $count / $share}]
            set last  [expr {($k + 1) * $count / $share - 1}]
            lappend chains [lrange $ordered $first $last]
        }
    }

    # Wiring
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set index 0
    foreach chain $chains port $ports {
        # No chain ends on a first stage: the nearest flop before it that is
        # none takes the end.
        for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
            if {![first_stage [lindex $chain $last]]} break
        }
        if {$last < [llength $chain] - 1} {
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        }
        set scan_in [$block findBTerm $port]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $port]
            $scan_in connect $previous
        }
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }

        # The port's own buffer, if synthesis left one on the tied output,
        # now takes the chain's end.
        set scan_out [$block findBTerm [string map {scan_in scan_out} $port]]
        set out_net [$scan_out getNet]
        set driver ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set tie_net [[$driver findITerm A] getNet]
            [$driver findITerm A] connect $previous
        } else {
            if {$driver ne ""} {
                foreach iterm [$out_net getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm disconnect }
                }
            }
            set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
            [$driver findITerm A] connect $previous
            [$driver findITerm Y] connect $out_net
            set tie_net NULL
        }
        lassign [[lindex $chain end] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED

        # Ties left without readers go
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
        puts [format "stitch_scan_chains: chain %-2d %-12s %5d flops" $index $port [llength $chain]]
        incr index
    }
}
