# ============================================================================
# setup.tcl    Shard partition settings
# ============================================================================

set level     stb_shard
set build_dir $::env(BUILD_DIR)
source flow/common/libraries.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline: 4,324 um2 of cells after the scan swap at 50% of the area left by
# 5,921 um2 of SRAM gives 14,569 um2, so a square of 448 rows.
set die_width     120.960
set die_height    120.960

# Rows stop this far from every SRAM edge, and pieces narrower than a tap
# pitch are dropped, which keeps the gaps between SRAMs free of cells.
set macro_halo    1.080
set row_min_width 14.0
set tap_distance  25

# SRAMs, lower-left corners. The store banks stand on the west edge and the
# row SRAMs on the south edge, every pin edge turned towards the logic.
# A y that is a multiple of 2.16 um puts the M4 pins on M4 tracks.
set sram_places {
    fakeram_256x128  0  MY   0.000  0.000
    fakeram_256x128  1  MY  19.764  0.000
    fakeram7_64x256  0  MY  40.014  0.000
    fakeram7_64x256  1  R0  87.696  0.000
}

# Pins: updates, commands and responses north, lanes to the link east. On
# the north edge commands and responses take the west end, nearest the
# router and merge of the top, and updates the east end, nearest the notch.
# The lanes take the north end of the east edge, so that u_shard0, which
# stands mirrored, reaches the link by the shortest way.
set pin_groups {
    top:4-40     {cmd_valid cmd_data* cmd_credit}
    top:42-60    {rsp_valid rsp_data* rsp_credit}
    top:62-80    {clk rst_n sts_ready scan_en scan_in* scan_out*}
    top:84-117   {upd_valid upd_data* upd_credit}
    right:90-117 {fire_valid fire_data* fire_credit}
    right:90-117 {ctl_valid ctl_data* ctl_credit}
    right:90-117 {cxl_valid cxl_data* cxd_valid cxd_data*}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_layer M2
set max_layer M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.60
set scan_band     4.32

# Spare clusters of 15 cells, about 1% of the final cells, with every
# register within 25 um of one. Clusters go in at 23 um, since registers
# and the clusters' own cells still move in legalization and the later
# stages (run C6: 25.1 um at the final shard when they went in at 25).
set spare_pitch   22.0
set spare_reach   23.0

# Busiest region for decap: the row compare and write-back
set busy_modules  {u_pipe.*}
