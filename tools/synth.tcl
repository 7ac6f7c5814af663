# ============================================================================
# synth.tcl    gatesyn script for one level
# ============================================================================

# Called from tools.mk as: gatesyn tools/synth.tcl TOP OUT SDC THREADS FILES..
# with the black-box modules, if any, in the environment (SYNTH_BLACKBOX).
lassign $argv top out sdc threads
set files [lrange $argv 4 end]

set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM
set lefs     $platform/lef

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries: SS, LVT first, SLVT second, SRAMs last
# ----------------------------------------------------------------------------

foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $libs/$macro.lib
}

read_lef -tech $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lefs/fakeram7_64x256.lef $lefs/fakeram_256x128.lef $lefs/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Weak cells, as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops stay DFFHQN so that layout can swap each one for its SDFH twin.
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# Scan needs every flop, so constant and equal registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT only where LVT misses the clock
set_layout_estimate -figures {leak_price 0.3}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc
set margins [string map {.func.sdc .margins.sdc} $sdc]
if {[file exists $margins]} {
    read_sdc $margins
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.txt

# ----------------------------------------------------------------------------
# Reports, into the run's log
# ----------------------------------------------------------------------------

report_results
report_cell_usage -flat
report_checks -path_count 20
report_estimate -path_count 4
