# ============================================================================
# setup.tcl    Top-level settings
# ============================================================================

set level     stb_top
set build_dir $::env(BUILD_DIR)
source flow/common/libraries.tcl

# Partition views: the routed abstract and a timing view at each corner
# loaded, written from the routed partition with extracted wires. A
# revision names the folder of a partition whose views it replaces.
set partition_lefs {}
foreach partition {stb_shard stb_link} {
    set views build/$partition/handoff
    if {[info exists ::env(VIEWS_$partition)]} {
        set views $::env(VIEWS_$partition)
    }
    read_lef $views/$partition.lef
    lappend partition_lefs $views/$partition.lef
    foreach view $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
        read_liberty {*}$scene $views/${partition}_$view.lib
    }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The L of the plan, drawn around the partitions as synthesized: shards of
# 120.96 um square and a link of 120.96 x 112.32 um in three columns. Every
# corner lies on a multiple of 0.432 um in x, the common grid of sites and
# M5 tracks, and on a multiple of 1.08 um in y that keeps rows and, for the
# orientation drawn, the M4 tracks, so that each partition's pins are on the
# top's tracks. The channels are 11.664 um wide between columns and 11.88 um
# high between rows, within the plan's 12 um, with 6.048 um to the west
# edge, 6.48 um to the south and 5.4 um to the north. The upper row stands
# 1.08 um higher than the 2.16 um grid gave: with a 10.8 um channel the
# closure RTL's wires through the junction west of u_link overflowed global
# routing by 1,980 tracks and detailed routing did not close (runs T10d,
# T10f); at 11.88 um it routed with no violation (run T11a). The notch
# takes a third of the width and of the height at the northeast corner.
# The link, lower than a shard, stands with its top edge level with the
# shards', so that one channel runs straight across the die from the west
# edge to the ingress region, and a region of the top's own lies under the
# link.
set die_width  398.304
set die_height 265.680
set notch_x    265.536
set notch_y    177.120
set die_outline [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
                      $notch_x $die_height  0 $die_height]

# The core stops one row short of the notch's lower edge, whose rail the
# grid does not reach.
set core_notch_y [expr {$notch_y - 0.27}]
set core_outline [list 0 0  $die_width 0  $die_width $core_notch_y  $notch_x $core_notch_y \
                       $notch_x $die_height  0 $die_height]

# Partitions, lower-left corners of the placed boxes. u_shard1 is mirrored
# like u_shard0, so that its lanes leave its east edge below the notch and
# its commands, responses and updates face the channel. Unmirrored, its
# lanes ran down the strip beside the notch, which overflowed.
set partition_places {
    u_shard2  R0    6.048    6.480
    u_link    R0  138.672   15.120
    u_shard3  MY  271.296    6.480
    u_shard0  MX    6.048  139.320
    u_shard1  MX  138.672  139.320
}

# The top's own logic lies only in the channels, the margins, the region
# under u_link and the ingress region between u_shard3 and the notch. Rows
# and the channel grid keep back from each partition, 0.54 um at its sides
# and 1.08 um above and below it, where the pins on M5 leave the block.
# Rails that end at a partition's edge break spacing to its obstruction,
# and a channel strap in front of a pin left it no way out. At 2.0 um the
# clearance took the VSS strap 1.96 um from u_shard0's last response pin,
# the only one near the east end of the rows west of the neck, where clock
# buffers stand, and the drop there reached 1.81%.
set halo_x        0.540
set halo_y        1.080
set strap_clearance 1.900
set row_min_width 1.0
set tap_distance  25

# Necks kept free of cells: the east half of the channel between u_shard2
# and u_shard0 and its junction with the west vertical channel. The buses
# between the west and the east partitions pass here, and cells would take
# the M2 tracks and split the buses into repeater branches.
set neck_boxes {
     70.000  127.440  127.008  139.320
    127.008  127.440  138.672  139.320
}

# Placement blockage over the east half of the channel above u_link. The
# shared buses pass there, and the response merge east of the link would
# otherwise fill it with its queues.
set blocked_boxes {
    200.000  127.440  259.632  139.320
}

# Regions for registers that belong beside one partition. The queue of
# u_shard3's responses in the east merge stays over u_shard3, next to the
# responses it takes, so that only its head crosses the channel above u_link.
set held_registers {
    merge_shard3  300.000  127.440  370.000  145.000  {{^u_merge_east\.g_queue\[1\]\.} {^u_merge_east\.shard_data_stage\[(5[89]|[6-9][0-9]|1[01][0-9])\]} {^u_merge_east\.shard_valid_stage\[1\]}}
}

# Pins on straight edges: commands and responses west, beside u_shard0, so
# that the router and merge stand clear of the channel between u_shard2 and
# u_shard0; child orders south under u_link; AHB, clocks, resets and
# test_mode south under u_shard2, since test_mode drives only the reset
# bypasses beside rst_n and hresetn; scan north. From the north edge its
# one wire ran 260 um down the die, 442 ps of slew at SS (run T12).
set pin_groups {
    left:150-250   {cmd_* rsp_*}
    bottom:140-258 {ord_*}
    bottom:8-126   {clk rst_n hclk hresetn h* test_mode}
    top:8-258      {scan_en scan_in* scan_out*}
}

# Market updates on the two inner edges of the notch, from its corner out
set update_pitch 0.192
set pin_gap      0.100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_layer M2
set max_layer M7

# Above M3 the top's wires are long runs through the channels, with few cell
# pins to reach, so the global router keeps back a smaller share of those
# tracks than at the partitions.
set upper_layers     M4-M7
set upper_adjustment 0.10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.55
set scan_band     4.32

# Spare clusters of 15 cells along the channels and margins, with every
# register within 25 um of one
set spare_pitch   40.0
set spare_reach   25.0

# Busiest region for decap: the ingress queues and the router
set busy_modules  {u_ingress.* u_router.*}

# ----------------------------------------------------------------------------
# Extraction for the ECO stages
# ----------------------------------------------------------------------------

# Parasitics of the routed layout from OpenROAD's extractor (extract.tcl),
# read back into the timer for every corner loaded. The layout goes over
# as DEF, with the LEFs that this setup read.
proc extract_openroad {spef} {
    global platform partition_lefs
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
                   $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
        lappend lefs $platform/lef/$macro.lef
    }
    lappend lefs {*}$partition_lefs
    set base [file rootname $spef]
    write_def $base.extract.def
    exec env LEFS=$lefs DEF=$base.extract.def SPEF=$spef \
        openroad -no_init -no_splash -exit -threads 1 -log $base.extract.log \
        flow/stb_top/extract.tcl > /dev/null
    file delete $base.extract.def
    read_spef $spef
}
