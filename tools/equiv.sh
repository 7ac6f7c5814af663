#!/bin/sh
# ============================================================================
# equiv.sh    eqcheck of a netlist against the RTL
# ============================================================================

# equiv.sh TOP NETLIST STAGES RUN_DIR SCAN FILES..
# SCAN is 1 for a netlist with stitched chains: scan_en is then held at 0
# and the scan outputs are taken off both designs.
set -e
top=$1 netlist=$2 stages=$3 run=$4 scan=$5
shift 5

# eqcheck refuses paths through a link and inputs in its own folder
run=$(realpath -m "$run")
rm -rf "$run"
mkdir -p "$run/in"
libs=$(for group in AO INVBUF OA SIMPLE; do
          ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz
          ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz
      done
      ls $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
      for macro in fakeram7_64x256 fakeram_256x128 fakeram_256x64; do
          ls $PLATFORM_DIR/lib/NLDM/$macro.lib
      done)
lib_args=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
blackbox_args=$(for module in $SYNTH_BLACKBOX; do printf ' --blackbox %s' "$module"; done)

# Reference and candidate
if [ "$scan" = 1 ]; then
    gatesyn ref --top "$top" $lib_args $blackbox_args --remove-port scan_out \
        --findings "$run/in/ref.findings" -o "$run/in/ref.v" "$@"
    python3 tools/strip_ports.py scan_out < "$netlist" > "$run/in/net.v"
    constants='constants: {scan_en: 0}'
else
    gatesyn ref --top "$top" $lib_args $blackbox_args \
        --findings "$run/in/ref.findings" -o "$run/in/ref.v" "$@"
    cp "$netlist" "$run/in/net.v"
    constants=''
fi
cp -r "$stages" "$run/in/stages"

# An x of the RTL (a read past the end of an array, say) may take any value
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$run/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv.sh: the RTL leaves values open, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$run/in/ref.findings"
else
    golden_x=free
fi
resets=$(for reset in $RESETS; do printf '%s, ' "$(echo $reset | sed 's/:/: /')"; done | sed 's/, $//')

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(echo $CLOCKS | sed 's/ /, /g')]
reset: {$resets}
reset_cycles: 2
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: ${EQUIV_WALL:-3600}
threads: ${THREADS:-8}
$constants
JOB
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo 'control_rule: off' >> "$run/job.yaml"
fi

cd "$run"
eqcheck --config job.yaml
