#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
out=${1:-${BUILD:-build}/own/switch}
edits=${SWITCH_EDITS:-}
switches=${SWITCH_COUNT:-1000}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"
failed=0

fail() {
    echo "FAIL $1"
    failed=1
}

finish() {
    if [ $failed -ne 0 ]; then
        echo "RESULT FAIL"
        exit 1
    fi
    echo "RESULT PASS"
    exit 0
}

# TOOLS AND MODELS
for tool in yosys iverilog vvp awk; do
    command -v $tool > /dev/null || { fail "$tool not found"; finish; }
done
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $models rtl/frl_clock_switch.v scripts/switch_check_tb.v ${edits:+$edits}; do
    [ -r "$file" ] || { fail "cannot read $file"; finish; }
done

# SYNTHESIS
# The switch is synthesized alone from the RTL with the kit's Liberty, as in the flow. The netlist is
# written to the scratch folder only.
netlist="$out/frl_clock_switch_netlist.v"
rm -f "$netlist"
if ! yosys -q -l "$out/synth.log" -p "
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_liberty -lib $libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    read_verilog rtl/frl_clock_switch.v
    hierarchy -check -top frl_clock_switch
    synth -top frl_clock_switch -flatten
    ${edits:+script $edits}
    check -assert
    tee -o $out/synth_stat.txt stat
    write_verilog -noattr $netlist
" > /dev/null 2>&1; then
    tail -5 "$out/synth.log"
    fail "synthesis of frl_clock_switch"
    finish
fi
cells_used=$(grep -c '_ASAP7_75t_[A-Z]* ' "$netlist")
echo "FIGURE switch_netlist_cells $cells_used"
if grep -q '\$_' "$netlist"; then
    fail "the netlist holds generic cells, not library cells"
    finish
fi

# COMPILE
library=""
for file in $models; do
    library="$library -l $file"
done
if ! iverilog -g2005 -o "$out/switch.vvp" scripts/switch_check_tb.v "$netlist" $library > "$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -5
    fail "compile of the netlist bench"
    finish
fi

# RUNS
# lclk_hi at 12, 10 and 8 Gbps against lclk_lo at 6 and 3 Gbps, each pair with its own seed.
pairs="1500:3000 1500:6000 1800:3000 1800:6000 2250:3000 2250:6000"
seed=11
rm -f "$out"/hi*_lo*.log
for pair in $pairs; do
    period_hi=${pair%:*}
    period_lo=${pair#*:}
    name="hi${period_hi}_lo${period_lo}"
    log="$out/$name.log"
    seed=$((seed + 1))
    if ! timeout 600 vvp -n "$out/switch.vvp" +period_hi=$period_hi +period_lo=$period_lo \
            +seed=$seed +switches=$switches > "$log" 2>&1; then
        fail "$name: simulator exit or time-out"
        continue
    fi
    for figure in switches_to_hi switches_to_lo changes_mid_switch min_high_ps min_low_ps max_time_lo_cycles; do
        value=$(awk -v key=$figure '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
        if [ -z "$value" ]; then
            fail "$name: no $figure line"
            continue
        fi
        echo "FIGURE switch_${name}_$figure $value"
    done
    if grep -q '^RESULT PASS$' "$log" && ! grep -q '^ERROR' "$log"; then
        echo "PASS $name"
    else
        grep -m 5 '^ERROR' "$log"
        fail "$name"
    fi
done

# SUMMARY
awk '
    $1 == "FIGURE" && $2 == "min_high_ps" { high = (high == "" || $3 < high) ? $3 : high }
    $1 == "FIGURE" && $2 == "min_low_ps" { low = (low == "" || $3 < low) ? $3 : low }
    $1 == "FIGURE" && $2 == "max_time_lo_cycles" { cycles = ($3 > cycles) ? $3 : cycles }
    $1 == "FIGURE" && $2 == "switches_to_hi" { to_hi += $3 }
    $1 == "FIGURE" && $2 == "switches_to_lo" { to_lo += $3 }
    END {
        print "FIGURE switch_min_high_ps " high
        print "FIGURE switch_min_low_ps " low
        print "FIGURE switch_max_time_lo_cycles " cycles
        print "FIGURE switch_count_to_hi " to_hi
        print "FIGURE switch_count_to_lo " to_lo
    }' "$out"/hi*_lo*.log
finish
