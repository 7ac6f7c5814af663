# ============================================================================
# floorplan.tcl    Top outline, partitions, pins, grid and scan swap
# ============================================================================

source flow/stb_top/setup.tcl
source flow/common/floorplan.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl
source flow/common/spares.tcl

read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints $level

# The ID's revision ties stay as drawn, so that a metal-only change can
# move a bit to the other cell of its pair.
keep_cells u_bus.u_revision.*

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Partitions and taps
# ----------------------------------------------------------------------------

# Without -exact, place_macro moves a mirrored partition onto the tracks.
set block [ord::get_db_block]
foreach {name orientation x y} $partition_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus LOCKED
}

# Necks: rows are cut back to the edges of each box, so that no cell and no
# tap lands there, and the taps close the new row ends.
set units [$block getDbUnitsPerMicron]
foreach {x0 y0 x1 y1} $neck_boxes {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
        set site  [$row getSite]
        set pitch [$row getSpacing]
        set name  [$row getName]
        lassign [$row getOrigin] row_x row_y
        set orient [$row getOrient]
        set sites_left  [expr {($x0 - $row_x) / $pitch}]
        set right_x     [expr {$row_x + (($x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
        set sites_right [expr {([$box xMax] - $right_x) / $pitch}]
        odb::dbRow_destroy $row
        if {$sites_left > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $sites_left $pitch
        }
        if {$sites_right > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient HORIZONTAL $sites_right $pitch
        }
    }
}

foreach {x0 y0 x1 y1} $blocked_boxes {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
    $blockage setSoft
}

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Market updates start at the notch's inner corner: data bits run east along
# its lower edge on M5, the rest north along its west edge on M4. Each pin
# lies on a track and stops short of the notch, which the router takes for
# an obstruction, by more than the end-of-line spacing.
set updates [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match md_* [$bterm getName]]} continue
    $bterm getName
}]]
set half  [expr {[llength $updates] / 2}]
set track 0.048
set x [expr {0.012 + ceil(($notch_x + 2.0 - 0.012) / $track) * $track}]
foreach name [lrange $updates 0 $half-1] {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y - $pin_gap - 0.1}]] -pin_size {0.024 0.2}
    set x [expr {$x + $update_pitch}]
}
set y [expr {0.012 + ceil(($notch_y + 2.0 - 0.012) / $track) * $track}]
foreach name [lrange $updates $half end] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $pin_gap - 0.1}] $y] -pin_size {0.2 0.024}
    set y [expr {$y + $update_pitch}]
}

constrain_pins $pin_groups
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels keep the partitions' rails and straps. M7 runs north to south over
# everything and meets the partitions' M6 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break via spacing, so the cuts take an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# The channel grid keeps back from the partitions, so that every partition
# pin on M5 has a free track straight out of the block and room to turn.
define_pdn_grid -name partitions -macro -cells {stb_shard stb_link} -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
clear_pins_from_straps

# Pin escapes. A channel strap on M5 in line with a partition pin on M5
# leaves that pin no straight way out, and the router then stacked vias
# from M7 onto the pins, a row of cuts too close to pass. Such strap pieces
# are taken out with their vias and fill. The rails reach the channel grid
# through the straps beside them.
set pin_columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin yMax] >= [$outline yMax]} {
            lappend pin_columns [list [$pin xMin] [$pin xMax] [$outline yMax]]
        } elseif {[$pin yMin] <= [$outline yMin]} {
            lappend pin_columns [list [$pin xMin] [$pin xMax] [$outline yMin]]
        }
    }
}
set reach [expr {round($strap_clearance * $units)}]
set removed 0
set doomed {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps $box
            } else {
                lappend vias $box
            }
        }
        foreach strap $straps {
            set hit 0
            foreach column $pin_columns {
                lassign $column pin_x0 pin_x1 edge_y
                if {$pin_x1 + $reach < [$strap xMin] || $pin_x0 - $reach > [$strap xMax]} continue
                if {abs($edge_y - [$strap yMin]) <= $reach || abs($edge_y - [$strap yMax]) <= $reach} {
                    set hit 1
                    break
                }
            }
            if {!$hit} continue
            foreach via $vias {
                set via_x [expr {([$via xMin] + [$via xMax]) / 2}]
                set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
                if {$via_x >= [$strap xMin] && $via_x <= [$strap xMax]
                    && $via_y >= [$strap yMin] && $via_y <= [$strap yMax]} {
                    dict set doomed $via 1
                }
            }
            dict set doomed $strap 1
            incr removed
        }
    }
}
foreach box [dict keys $doomed] {
    odb::dbSBox_destroy $box
}
puts "pin escapes: $removed strap pieces removed"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops
global_connect

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# After the swap, which replaces the flops
foreach {name x0 y0 x1 y1 patterns} $held_registers {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set inst_name [string map [list "\\" ""] [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells"
}


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $build_dir/floorplan/$level.odb
write_def $build_dir/floorplan/$level.def
