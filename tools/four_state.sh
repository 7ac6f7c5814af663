#!/bin/sh
# ============================================================================
# four_state.sh    Poppy four-state run of the top from reset
# ============================================================================

# four_state.sh OUT_DIR [rtl FILE..]
# four_state.sh OUT_DIR netlist TOP.v [PARTITION.v..]
# A FILE replaces the RTL file of its name. Partitions without a netlist
# run from their RTL. XPROP_TB names another copy of the bench. Run from the
# repository root.
set -u
[ $# -ge 1 ] || { echo "usage: four_state.sh OUT_DIR [rtl FILE..|netlist TOP.v [PART.v..]]" >&2; exit 1; }
out=$1
mode=${2:-rtl}
[ $# -ge 2 ] && shift 2 || shift $#
out=$(realpath -m "$out")
log=$out/four_state.log
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
THREADS=${THREADS:-4}

rm -rf "$out"
mkdir -p "$out/cells"

verdict() {
    echo "FOUR STATE $1" >> "$log"
    tail -1 "$log"
    [ "$1" = PASS ]
}

rtl_files() {
    python3 -c 'import glob, json, sys
design = json.load(open("designs/" + sys.argv[1] + ".json"))
print("\n".join(sorted(path for pattern in design["files"] for path in glob.glob(pattern))))' "$1"
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models carry the RVT suffix only, so renamed copies stand in for
# the LVT and SLVT cells of the netlists.
cells=$PLATFORM_DIR/verilog/stdcell
for vt in L SL; do
    for group in AO INVBUF OA SIMPLE; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $cells/asap7sc7p5t_${group}_RVT_TT_201020.v \
            > "$out/cells/${group}_$vt.v"
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        | if [ $vt = SL ]; then sed '/^primitive/,/^endprimitive/d'; else cat; fi > "$out/cells/SEQ_$vt.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $cells/empty.v > "$out/cells/empty_$vt.v"
done

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

case $mode in
rtl)
    rtl_files stb_top | while read -r file; do
        for replacement in "$@"; do
            [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
        done
        echo "$file"
    done > "$out/files.f"
    # The clock gates, the reset bypass's inverter and AO22, and the ID's ties
    for group in SEQ AO INVBUF SIMPLE; do
        echo "$out/cells/${group}_L.v"
    done >> "$out/files.f"
    echo "design: RTL $*" > "$log"
    ;;
netlist)
    [ $# -ge 1 ] || { echo "design: no netlist given" > "$log"; verdict FAIL; exit 1; }
    {
        for netlist in "$@"; do
            echo "$netlist"
        done
        for partition in stb_shard stb_link; do
            grep -q "^module $partition\b" "$@" 2>/dev/null || rtl_files $partition
        done
        ls rtl/lib/*.v
        ls "$out"/cells/*.v
    } | sort -u > "$out/files.f"
    echo "design: netlist $*" > "$log"
    ;;
*)
    echo "design: unknown mode $mode" > "$log"
    verdict FAIL
    exit 1
    ;;
esac
ls rtl/macros/*.v >> "$out/files.f"
echo "${XPROP_TB:-tb/stb_xprop_tb.sv}" >> "$out/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$(date +%s)
timeout ${FOUR_STATE_WALL:-600} poppy sim -f "$out/files.f" --top stb_xprop_tb --threads "$THREADS" \
    --timescale 1ns/1ps -nospecify >> "$log" 2>&1
status=$?
echo "poppy exit $status after $(( $(date +%s) - start )) s" >> "$log"

if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$log"; then
    verdict PASS
else
    verdict FAIL
fi
