# ============================================================================
# libraries.tcl    ASAP7 views at the slow corner
# ============================================================================

set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Liberty: SS 0.63 V 100 C unless other corners are named
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves every corner. Clock tree
# and routing load SS and FF together (CORNERS), so that repair sees setup and
# hold at once. A timing view is written with one corner alone.
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$scene [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${view}_nldm_*.lib.gz]
        read_liberty {*}$scene [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${view}_nldm_*.lib.gz]
    }
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${view}_nldm_220123.lib
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
        read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------

# As synthesis: weak cells, flops without a scan twin, latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
