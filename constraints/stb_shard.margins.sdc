# ============================================================================
# stb_shard.margins.sdc    Shard design margins for synthesis and layout
# ============================================================================

# Times in ps. Synthesis and layout read this file after the functional
# constraints; sign-off does not.

# ----------------------------------------------------------------------------
# Row loop
# ----------------------------------------------------------------------------

# The row loop (row register through compare and compaction back to itself)
# keeps 150 ps of setup slack for the double-trigger logic, so its paths aim
# at a cycle 150 ps shorter.
set buy_rows  [get_cells u_pipe.buy_row*]
set sell_rows [get_cells u_pipe.sell_row*]
set_max_delay 1026 -from $buy_rows  -to $buy_rows
set_max_delay 1026 -from $sell_rows -to $sell_rows
