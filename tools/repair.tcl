# ============================================================================
# repair.tcl    Hold repair hook of the layout tool
# ============================================================================

# The plain repair also pads ends that already meet the margin, and at the
# top that padding made most of the delay cells. This one repairs only the
# ends that miss the margin.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
