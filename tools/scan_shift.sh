#!/bin/bash
# ============================================================================
# scan_shift.sh    Scan shift simulation of a netlist in Poppy
# ============================================================================

# scan_shift.sh LEVEL NETLIST.. OUT_DIR
# The first netlist holds LEVEL, and the others the partitions below it.
set -u
if [ $# -lt 3 ]; then
    echo "usage: scan_shift.sh LEVEL NETLIST.. OUT_DIR" >&2
    exit 2
fi
level=$1
out=${!#}
netlists=("${@:2:$#-2}")
sdc=constraints/$level.shift.sdc
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$out"
log=$out/scan_shift.log
: > "$log"

fail() {
    echo "$*" | tee -a "$log"
    echo "SCAN SHIFT FAIL" | tee -a "$log"
    exit 1
}

# ----------------------------------------------------------------------------
# Shift mode from the SDC
# ----------------------------------------------------------------------------

[ -f "$sdc" ] || fail "no $sdc"
defines=(-D "SCAN_LEVEL=$level")
periods=$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*get_ports \([a-z_]*\).*/\2 \1/p' "$sdc")
period=$(echo "$periods" | awk '$1 == "clk" { print $2 }')
[ -n "$period" ] || fail "$sdc: no clock on port clk"
while read -r port value; do
    [ "$value" = "$period" ] || fail "$sdc: $port runs at $value ps, clk at $period ps"
    case $port in
        clk) ;;
        hclk) defines+=(-D SCAN_HCLK) ;;
        *) fail "$sdc: clock port $port is not driven by the testbench" ;;
    esac
done <<< "$periods"
defines+=(-D "SCAN_PERIOD=$period")

# Case analysis on ports; other inputs toggle or stay open
cases=$(sed -n 's/^set_case_analysis \([01]\) \[get_ports \([a-z_]*\)\].*/\2 \1/p' "$sdc")
echo "$cases" | grep -qx 'scan_en 1' || fail "$sdc: scan_en is not held at 1"
while read -r port value; do
    case $port in
        scan_en) ;;
        test_mode) defines+=(-D "SCAN_TEST_MODE=1'b$value") ;;
        *) fail "$sdc: case analysis on port $port is not driven by the testbench" ;;
    esac
done <<< "$cases"
{
    echo "level      $level"
    echo "netlists   ${netlists[*]}"
    echo "clocks     $(echo $periods | tr '\n' ' ')(ps)"
    echo "held       $(echo $cases | tr '\n' ' ')"
    echo
} >> "$log"

# ----------------------------------------------------------------------------
# Chains traced in the netlists
# ----------------------------------------------------------------------------

start=$(date +%s)
scripts/scan_chains --top "$level" --max-length 700 --table "$out/chains.hex" "${netlists[@]}" \
    > "$out/chains.txt" 2>&1
trace_status=$?
cat "$out/chains.txt" >> "$log"
echo "trace time $(( $(date +%s) - start )) s" >> "$log"
echo >> "$log"
[ -s "$out/chains.hex" ] || fail "scan_chains wrote no chain table"
chains=$(grep -vc '^//' "$out/chains.hex")
defines+=(-D "SCAN_CHAINS=$chains")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so each is copied under the LVT and SLVT
# names that the netlists use.
rm -rf "$out/cells"
mkdir -p "$out/cells"
for vt in L SL; do
    for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v "$platform"/verilog/stdcell/empty.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/$(basename "$model" .v)_$vt.v"
    done
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

{
    ls rtl/macros/*.v "$out"/cells/*.v
    printf '%s\n' "${netlists[@]}"
    echo tb/stb_scan_tb.sv
} > "$out/files.f"
start=$(date +%s)
poppy sim -f "$out/files.f" -nospecify --top stb_scan_tb --threads "${THREADS:-4}" \
    "${defines[@]}" "+chains=$out/chains.hex" > "$out/sim.log" 2>&1
sim_status=$?
seconds=$(( $(date +%s) - start ))
sed -n '/^scan shift: [0-9]* chains,/,/^scan shift: .* pass/p' "$out/sim.log" >> "$log"
echo "simulation time $seconds s, exit $sim_status" >> "$log"

if [ $trace_status -ne 0 ]; then
    fail "trace failed: $(tail -1 "$out/chains.txt")"
fi
if [ $sim_status -ne 0 ] || ! grep -qx "scan shift: $chains chains pass, 0 fail" "$out/sim.log"; then
    grep -E 'error|fatal' "$out/sim.log" | head -20 >> "$log"
    fail "simulation failed, see $out/sim.log"
fi
echo "SCAN SHIFT PASS" | tee -a "$log"
