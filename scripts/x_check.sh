#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
out=${1:-${BUILD:-build}/own/x}
netlist=${X_NETLIST:-}
edits=${X_PATCH:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
    echo "FAIL $1"
    echo "RESULT FAIL"
    exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $cells/asap7sc7p5t_OA_RVT_TT_201020.v"
for file in $models models/fakeregfile_128x64.v models/fakeregfile_64x64.v scripts/x_check_tb.v; do
    [ -r "$file" ] || fail "cannot read $file"
done

# DESIGN
# The RTL is read from the design description. A netlist is read instead when one is given; its LVT and
# SLVT cells get copies of the RVT models under their own names, because the kit ships RVT models only.
if [ -z "$netlist" ]; then
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
        fail "cannot read design.json"
    echo '`define LCLK_PATH u_dut.u_clock_switch.u_output.Y' > "$out/lclk_path.vh"
    echo "x-check on the RTL"

    # a patch makes a broken copy of the RTL in the scratch folder
    if [ -n "$edits" ]; then
        [ -r "$edits" ] || fail "cannot read $edits"
        command -v patch > /dev/null || fail "patch not found"
        rm -rf "$out/patched"
        mkdir -p "$out/patched"
        cp -r rtl "$out/patched/"
        patch -s -p1 -d "$out/patched" < "$edits" || fail "$edits does not apply"
        design=$(for file in $design; do echo "$out/patched/$file"; done)
        echo "RTL patched with $edits"
    fi
else
    [ -r "$netlist" ] || fail "cannot read $netlist"
    design=$netlist
    grep -q '\\u_clock_switch.u_output ' "$netlist" || fail "no u_clock_switch.u_output in $netlist"
    echo '`define LCLK_PATH u_dut.\u_clock_switch.u_output .Y ' > "$out/lclk_path.vh"
    rvt_models=$models
    for flavour in L SL; do
        for file in $rvt_models; do
            copy="$out/$(basename "$file" .v)_$flavour.v"
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
            models="$models $copy"
        done
    done
    echo "x-check on $netlist"
fi
for file in $design; do
    [ -r "$file" ] || fail "cannot read $file"
done

# COMPILE AND RUN
library=""
for file in $models; do
    library="$library -l $file"
done
log="$out/x_check.log"
if ! iverilog -g2012 -o "$out/x_check.vvp" "$out/lclk_path.vh" scripts/x_check_tb.v $design \
        models/fakeregfile_128x64.v models/fakeregfile_64x64.v $library > "$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -10
    fail "compile"
fi
if ! timeout 1200 vvp -n "$out/x_check.vvp" > "$log" 2>&1; then
    tail -5 "$log"
    fail "simulator exit or time-out"
fi
grep '^FIGURE\|^ERROR' "$log"
for figure in x_samples x_unknown_samples x_lclk_edges; do
    grep -q "^FIGURE $figure [0-9]" "$log" || fail "no $figure line in $log"
done
if grep -q '^RESULT PASS$' "$log" && ! grep -q '^ERROR' "$log"; then
    echo "RESULT PASS"
    exit 0
fi
echo "RESULT FAIL"
exit 1
