# ============================================================================
# image.tcl    Layout picture of a routed level
# ============================================================================

# Read from the DEF, since the picture is drawn by OpenROAD's own viewer.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)

# Supplies would hide the signal wiring.
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
