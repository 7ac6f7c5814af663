# ============================================================================
# ports.tcl    Input hold against the whole block's mean clock arrival
# ============================================================================

# The port budgets count from the mean clock arrival of the registers that a
# session sees. A session of the top sees its own registers and each
# partition as a timing view, while the block holds the partitions'
# registers too, which the tree reaches earlier than the top's. Timed flat,
# the reference moves earlier by the difference, and every input's hold
# margin with it (run E3: 1.9 ps short at one input in the base, 16.4 ps at
# 44 in the revision). Before its hold repair the top therefore times its
# inputs on clk against an estimate of the mean over every register: the
# top's own, and each partition's from the arrival at its clock pin plus the
# mean latency inside it, which the partition's hand-off writes at each
# corner (flow/common/handoff.tcl). The sign-off constraints stay as they
# are; the shift only gives the repair the flat reference.

# Partition instances, and the folder of each one's views
set port_partitions {u_shard0 stb_shard u_shard1 stb_shard u_shard2 stb_shard u_shard3 stb_shard u_link stb_link}

proc partition_views {partition} {
    if {[info exists ::env(VIEWS_$partition)]} {
        return $::env(VIEWS_$partition)
    }
    return build/$partition/handoff
}

# Mean clock latency and register count inside a partition at a corner
proc partition_clock {partition corner} {
    set path [partition_views $partition]/${partition}_$corner.clock
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+(\d+)\s+(\S+)$} $line -> name count mean] && $name eq $corner} {
            return [list $count $mean]
        }
    }
    error "partition_clock: no $corner line in $path"
}

# Arrival of clk's rising edge at a pin, midway between early and late
proc clock_pin_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock_pin_arrival: no arrival of clk at [get_full_name $pin] for $corner"
    }
    return [expr {($early + $late) / 2}]
}

# The top's own rising-edge registers on clk, without macros and clock gates
proc top_clock_registers {} {
    set pins {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        lappend pins $pin
    }
    return $pins
}

# The flat mean less the top's own mean, in ps, at each corner loaded
proc block_mean_shift {} {
    set registers [top_clock_registers]
    set shifts {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set top_count [llength $registers]
        set top_mean  [mean_clock_arrival clk $corner]
        set count $top_count
        set sum   [expr {$top_count * $top_mean}]
        foreach {instance partition} $::port_partitions {
            lassign [partition_clock $partition $corner] inner_count inner_mean
            set pin_arrival [clock_pin_arrival [get_pins $instance/clk] $corner]
            set count [expr {$count + $inner_count}]
            set sum   [expr {$sum + $inner_count * ($pin_arrival + $inner_mean)}]
        }
        set flat_mean [expr {$sum / $count}]
        puts [format "block_mean_shift: %s top %d registers at %.1f ps, block %d at %.1f ps, shift %.1f ps" \
                  $corner $top_count $top_mean $count $flat_mean [expr {$flat_mean - $top_mean}]]
        dict set shifts $corner [expr {$flat_mean - $top_mean}]
    }
    return $shifts
}

# The inputs timed on clk for hold: every input but the clocks, the resets,
# whose hold is not checked, and the inputs timed on hclk.
proc clk_inputs {} {
    set skip {}
    foreach port [get_ports {clk hclk rst_n hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready scan_in[72]}] {
        lappend skip [get_full_name $port]
    }
    set names {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $skip} {
            lappend names $name
        }
    }
    return [get_ports $names]
}

# Each input on clk gets a minimum delay of the most negative shift, so that
# the repair pads its paths for the flat reference. A shift of zero or more
# changes nothing.
proc hold_inputs_against_block {} {
    set shifts [block_mean_shift]
    set shift [tcl::mathfunc::min {*}[dict values $shifts]]
    if {$shift >= 0} {
        puts "hold_inputs_against_block: no earlier reference, inputs unchanged"
        return
    }
    set inputs [clk_inputs]
    set_input_delay {*}[at_mean_arrival clk] -min $shift $inputs
    puts [format "hold_inputs_against_block: %d inputs on clk with a minimum delay of %.1f ps" \
              [llength $inputs] $shift]
}
