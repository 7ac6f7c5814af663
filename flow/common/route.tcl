# ============================================================================
# route.tcl    Routing procedures shared by every level
# ============================================================================

# Every gap in the rows is filled, with the filler of the threshold voltage
# around it. Decap cells are left out because they hold M1 shapes, and the
# fill goes in after detailed routing.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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
