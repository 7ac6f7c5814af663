# ============================================================================
# repair.tcl    Hold repair hook of the layout tool
# ============================================================================

# The plain repair also pads ends that already meet the margin, and at the
# top that padding made most of the delay cells. This one repairs only the
# ends that miss the margin.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Estimates from the extraction rules. With the platform's wire values alone,
# the top's tree was balanced on clock wires that global routing then made
# longer on the deep branches to the top's registers than on the short ones
# to the partitions' pins, and the boundary stages missed hold by up to 31 ps
# at the global route. With the rules the clock and global route stages time
# wires as the final extraction does. They stay in force when the platform's
# RC script is sourced again.
proc estimate_from_rules {} {
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
