# ============================================================================
# setup.tcl    Link partition settings
# ============================================================================

set level     stb_link
set build_dir $::env(BUILD_DIR)
source flow/common/libraries.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline: 5,363 um2 of cells after the scan swap at 50% of the area left by
# 2,809 um2 of SRAM gives 13,534 um2. The width matches the shard, so the
# link and u_shard1 share one column at the top. The height of 416 rows is a
# multiple of 2.16 um, which keeps the top's M4 tracks on the link's pins.
set die_width     120.960
set die_height    112.320

set macro_halo    1.080
set row_min_width 14.0
set tap_distance  25

# SRAMs, lower-left corners: two pairs on the south edge, each pair with its
# pins facing a shared channel, and the child-order pins between the pairs.
set sram_places {
    fakeram_256x64  0  MY    0.000  0.000
    fakeram_256x64  1  R0   30.780  0.000
    fakeram_256x64  2  MY   73.494  0.000
    fakeram_256x64  3  R0  104.220  0.000
}

# Pins: u_shard2 and u_shard0 west, u_shard3 and u_shard1 east, child
# orders south. Each lane group sits on the stretch of its edge nearest the
# shard that drives it, so that no two lane buses cross in a channel: u_shard0
# comes down the west channel above u_shard2, and u_shard1 down the east
# channel above u_shard3. Commands and responses take the west end of the
# north edge, nearest the merge. Clock, reset and scan pins keep to 64-80 um
# of the north edge. Placed further west, their routes north crowd the
# channel between u_shard0 and u_shard1, which global routing then overflows.
set pin_groups {
    left:80-110   {fire0_* ctl0_* cxl0_* cxd0_*}
    left:45-78    {fire2_* ctl2_* cxl2_* cxd2_*}
    right:78-110  {fire1_* ctl1_* cxl1_* cxd1_*}
    right:45-76   {fire3_* ctl3_* cxl3_* cxd3_*}
    top:2-40      {cmd_* rsp_*}
    top:64-80     {clk rst_n sts_ready scan_en scan_in* scan_out*}
    bottom:49-72  {ord_*}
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
# register within 25 um of one
set spare_pitch   20.0
set spare_reach   25.0

# Busiest region for decap: admission, the merge and the control lane
set busy_modules  {u_merge.* u_control.*}
