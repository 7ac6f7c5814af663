# ============================================================================
# flat_timing.tcl    Flat timing of the top with its partitions
# ============================================================================

# One corner and one mode a session. The inputs come from the environment:
# CORNER (SS or FF), MODE (func or shift), OUT_DIR, and the final netlist
# and SPEF of each level (TOP_V TOP_SPEF SHARD_V SHARD_SPEF LINK_V LINK_SPEF).

set corner $::env(CORNER)
set mode   $::env(MODE)
set out    $::env(OUT_DIR)
file mkdir $out

set partitions {u_shard0 u_shard1 u_shard2 u_shard3 u_link}

proc level_of {name} {
    if {[regexp {^(u_shard[0-3]|u_link)/} $name -> level]} {
        return $level
    }
    return top
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

suppress_msg 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_${corner}_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib

# The SRAMs have a typical view only, which serves every corner.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(SHARD_V)
read_verilog $::env(LINK_V)
read_verilog $::env(TOP_V)
link_design stb_top

read_spef $::env(TOP_SPEF)
foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
    read_spef -path $shard $::env(SHARD_SPEF)
}
read_spef -path u_link $::env(LINK_SPEF)

set summary [open $out/summary.txt w]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without parasitics counts only where it has a load. Unused
# outputs (adder carries, spare SRAM read bits) have no wire to extract.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set handle [open $out/annotation.rpt w]
puts $handle $text
close $handle

set section ""
set missing {}
foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    set loads 0
    if {$net ne ""} {
        set loads [llength [lsearch -all -not -exact [get_pins -quiet -of_objects $net] $pin]]
    }
    if {$section eq "partial" || $loads > 0} {
        dict lappend missing [level_of $name] "$section $name"
    }
}
set handle [open $out/annotation_missing.rpt w]
dict for {level names} $missing {
    puts $handle "$level [llength $names]"
    foreach name $names {
        puts $handle "  $name"
    }
}
close $handle
foreach level [list top {*}$partitions] {
    set count [expr {[dict exists $missing $level] ? [llength [dict get $missing $level]] : 0}]
    puts $summary "unannotated_$level $count"
}
flush $summary

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets in the SDC measure the propagated tree, which the
# helper it sources does only once this flag is set.
set ::clock_tree_built 1
read_sdc constraints/stb_top.$mode.sdc
set_propagated_clock [all_clocks]

# Sign-off OCV, stated here whatever the SDC holds
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Summary figures
# ----------------------------------------------------------------------------

proc ps {value} {
    format %.1f $value
}

foreach {kind side} {setup max hold min} {
    puts $summary "${kind}_wns [ps [sta::worst_slack -$side]]"
    puts $summary "${kind}_tns [ps [sta::total_negative_slack -$side]]"
    puts $summary "${kind}_violators [sta::endpoint_violation_count $side]"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Slack, start, end and the level of each end, sorted by slack
proc path_rows {paths} {
    set rows {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        lappend rows [list [get_property $path slack] $start $end [level_of $start] [level_of $end]]
    }
    lsort -real -index 0 $rows
}

proc path_table {file title rows} {
    puts $file "\n$title"
    puts $file [format "%10s  %-9s %-9s  %s" slack from to "startpoint -> endpoint"]
    foreach row [lrange $rows 0 9] {
        lassign $row slack start end from to
        puts $file [format "%10s  %-9s %-9s  %s -> %s" [ps $slack] $from $to $start $end]
    }
}

proc worst {rows} {
    expr {[llength $rows] ? [ps [lindex $rows 0 0]] : "none"}
}

# A path that crosses a boundary passes a pin of a partition instance.
set boundary {}
foreach partition $partitions {
    lappend boundary {*}[get_pins $partition/*]
}

foreach {kind side} {setup max hold min} {
    set report [open $out/$kind.rpt w]
    puts $report "$corner $mode $kind"

    set rows [path_rows [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1]]
    path_table $report "Worst $kind paths" $rows

    set rows [path_rows [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
                             -endpoint_path_count 1]]
    path_table $report "Worst $kind paths across a partition boundary" $rows
    puts $summary "${kind}_crossing [worst $rows]"
    close $report

    report_checks -path_delay $side -fields {slew cap fanout} -digits 1 >> $out/$kind.rpt
}

# ----------------------------------------------------------------------------
# Hold inside each partition
# ----------------------------------------------------------------------------

# Paths that start and end in one partition, to set against its own
# sign-off. Each search times the design again, so only hold is taken.
set report [open $out/hold_inside.rpt w]
foreach partition $partitions {
    set cells [get_cells $partition/*]
    set rows [path_rows [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 \
                             -endpoint_path_count 1]]
    path_table $report "Worst hold inside $partition" $rows
    puts $summary "hold_inside_$partition [worst $rows]"
}
close $report
close $summary
