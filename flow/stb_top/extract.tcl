# ============================================================================
# extract.tcl    Extraction of a routed layout with OpenROAD's extractor
# ============================================================================

# Run by openroad on a DEF that the top's ECO stages write, with the LEFs that
# the stage read (LEFS), the DEF (DEF) and the SPEF to write (SPEF).
#
# The top's ECO times hold on these parasitics. The layout tool's own
# extraction read the top's clock paths up to 7 ps shorter than sign-off's
# extraction, which is OpenROAD's, and a layout that met hold by 1.09 ps
# in the flow missed it by 4.11 ps at sign-off on scan shift paths (run
# T15). The technology LEF gives the cuts no resistance, so they take the
# platform's via resistances (its RC script, in ohms here).

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set tech [ord::get_db_tech]
foreach {cut ohms} $cut_ohms {
    [$tech findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
