#!/bin/bash
set -u -o pipefail

database=$1
output_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

# TOOLS AND INPUTS
for tool in openroad iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$database" ] || fail "no database $database"
ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"
rm -rf "$output_dir"
mkdir -p "$output_dir"

# NETLIST AND CHAIN TABLE
# SCAN_CUT=k cuts chain k in the simulated netlist only, for the bad-input run.
SCAN_ODB=$database SCAN_OUT=$output_dir SCAN_CUT=${SCAN_CUT:-} \
    timeout 600 openroad -no_init -no_splash -threads 4 -exit "$root/scripts/scan_shift_sim.tcl" \
    > "$output_dir/netlist.log" 2>&1
status=$?
cat "$output_dir/netlist.log"
[ $status -eq 0 ] || fail "netlist step ended with status $status"
grep -q "^scan netlist: [0-9]* chains" "$output_dir/netlist.log" || fail "netlist step printed no chain count"

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so each model file is copied with
# its module names renamed. The shared UDPs are guarded by the kit's own defines.
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    models+=("$file")
    for flavor in L SL; do
        copy=$output_dir/$(basename "$file" .v)_$flavor.v
        sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavor/" "$file" > "$copy"
        models+=("$copy")
    done
done

# SIMULATION
timeout 300 iverilog -g2005 -o "$output_dir/scan_shift.vvp" \
    "$root/scripts/scan_shift_sim.v" "$output_dir/frl_tx_scan.v" \
    "$root/models/fakeregfile_128x64.v" "$root/models/fakeregfile_64x64.v" \
    "$cells/empty.v" "${models[@]}" > "$output_dir/compile.log" 2>&1
status=$?
# Icarus ignores the specify blocks of the cell models and says so for each edge-sensitive path.
grep -v "warning: Some design elements have no explicit time unit\|: inherits timescale from\|: after here\|: \.\.\. and\|sorry: ifnone with an edge-sensitive path" \
    "$output_dir/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog ended with status $status"

timeout 900 vvp -n "$output_dir/scan_shift.vvp" "+chains=$output_dir/chains.txt" > "$output_dir/simulation.log" 2>&1
status=$?
cat "$output_dir/simulation.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^FAIL" "$output_dir/simulation.log" && exit 1
grep -q "^PASS scan shift" "$output_dir/simulation.log" || fail "the simulation gave no verdict"
exit 0
