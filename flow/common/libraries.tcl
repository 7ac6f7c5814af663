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
# Liberty: SS 0.63 V 100 C unless a view of another corner is written
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves every corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${corner}_nldm_*.lib.gz]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------

# As synthesis: weak cells, flops without a scan twin, latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
