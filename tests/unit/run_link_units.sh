#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
OUT=${BUILD:-build}/unit_link
mkdir -p "$OUT"
CELLS=tests/unit/cells
STANDINS=tests/unit/standins
LIB=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
FAILED=0

fail() {
    echo "FAIL $1"
    FAILED=1
}

need() {
    command -v "$1" > /dev/null || { fail "tool $1 not found"; exit 1; }
}

# run one compiled bench and require its own PASS line
bench() {
    local name=$1
    local image=$2
    shift 2
    if ! timeout 60 vvp -n "$image" "$@" > "$OUT/$name.log" 2>&1; then
        fail "$name: simulator exit or time-out"
        return
    fi
    grep '^FIGURE' "$OUT/$name.log"
    if grep -q '^RESULT PASS$' "$OUT/$name.log" && ! grep -q '^ERROR' "$OUT/$name.log"; then
        echo "PASS $name"
    else
        grep -m 5 '^ERROR' "$OUT/$name.log"
        fail "$name"
    fi
}

# LINT AND SYNTHESIS CHECKS
lint() {
    need verilator
    need yosys
    local module
    for module in frl_lane frl_link_regs frl_training frl_regs frl_clock_switch; do
        if verilator --lint-only -Wall -y $CELLS -y $STANDINS "rtl/$module.v" --top-module $module > "$OUT/$module.lint.log" 2>&1; then
            echo "PASS lint $module"
        else
            cat "$OUT/$module.lint.log"
            fail "lint $module"
        fi

        # no latches outside library cells, no multiple drivers
        if yosys -q -l "$OUT/$module.yosys.log" -p "
            read_liberty -lib $LIB/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
            read_liberty -lib $LIB/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
            read_liberty -lib $LIB/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
            read_liberty -lib $LIB/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
            read_verilog -lib $STANDINS/frl_sync.v
            read_verilog rtl/$module.v
            hierarchy -check -top $module
            proc
            check -assert
            synth -top $module -flatten
            check -assert
            select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_* t:\$_DLATCH?_* t:\$_DLATCH??_*
            tee -o $OUT/$module.stat.txt stat
        " > /dev/null 2>&1; then
            echo "PASS synthesis $module"
        else
            tail -5 "$OUT/$module.yosys.log"
            fail "synthesis $module"
        fi
    done
}

# BENCHES
lane() {
    iverilog -g2005 -o "$OUT/lane.vvp" tests/unit/lane_tb.v rtl/frl_lane.v || { fail "lane: compile"; return; }
    bench lane "$OUT/lane.vvp"
}

switch() {
    iverilog -g2005 -o "$OUT/switch.vvp" -y $CELLS tests/unit/switch_tb.v rtl/frl_clock_switch.v || { fail "switch: compile"; return; }

    # the specified figure: 1.5 ns and 3.0 ns sources, then the other rates' periods
    bench switch_12g_6g "$OUT/switch.vvp" +period_hi=1.5 +period_lo=3.0 +seed=1
    bench switch_12g_3g "$OUT/switch.vvp" +period_hi=1.5 +period_lo=6.0 +seed=2
    bench switch_10g_6g "$OUT/switch.vvp" +period_hi=1.8 +period_lo=3.0 +seed=3
    bench switch_8g_3g "$OUT/switch.vvp" +period_hi=2.25 +period_lo=6.0 +seed=4
}

training() {
    iverilog -g2005 -o "$OUT/training.vvp" -y $CELLS -y $STANDINS tests/unit/training_tb.v \
        rtl/frl_training.v rtl/frl_link_regs.v rtl/frl_lane.v rtl/frl_clock_switch.v || { fail "training: compile"; return; }
    bench training_seed5 "$OUT/training.vvp" +seed=5
    bench training_seed11 "$OUT/training.vvp" +seed=11
}

regs() {
    iverilog -g2005 -o "$OUT/regs.vvp" tests/unit/regs_tb.v rtl/frl_regs.v || { fail "regs: compile"; return; }
    bench regs "$OUT/regs.vvp"
}

# BROKEN COPIES
# Each bench must fail on a copy of the design with one known fault.
broken_case() {
    local name=$1
    local file=$2
    local old=$3
    local new=$4
    local dir="$OUT/broken/$name"
    mkdir -p "$dir"
    cp rtl/frl_lane.v rtl/frl_link_regs.v rtl/frl_training.v rtl/frl_regs.v rtl/frl_clock_switch.v "$dir/"
    if ! python3 - "$dir/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("edit does not match exactly once")
open(path, "w").write(text.replace(old, new))
EOF
    then
        fail "broken $name: edit not applied"
        return
    fi

    local image="$dir/bench.vvp"
    local args=""
    case $file in
        frl_clock_switch.v)
            iverilog -g2005 -o "$image" -y $CELLS tests/unit/switch_tb.v "$dir/frl_clock_switch.v"
            args="+period_hi=1.5 +period_lo=6.0 +seed=7" ;;
        frl_lane.v)
            iverilog -g2005 -o "$image" tests/unit/lane_tb.v "$dir/frl_lane.v" ;;
        frl_regs.v)
            iverilog -g2005 -o "$image" tests/unit/regs_tb.v "$dir/frl_regs.v" ;;
        *)
            iverilog -g2005 -o "$image" -y $CELLS -y $STANDINS tests/unit/training_tb.v "$dir/frl_training.v" \
                "$dir/frl_link_regs.v" "$dir/frl_lane.v" "$dir/frl_clock_switch.v" ;;
    esac || { fail "broken $name: compile"; return; }

    timeout 60 vvp -n "$image" $args > "$dir/bench.log" 2>&1
    if grep -q '^RESULT FAIL' "$dir/bench.log"; then
        echo "PASS broken $name fails: $(grep -m 1 '^ERROR' "$dir/bench.log")"
    else
        fail "broken $name was not detected"
    fi
}

broken() {
    broken_case switch_rising_enable frl_clock_switch.v \
        "DFFLQNx1_ASAP7_75t_R u_lo_enable" "DFFHQNx1_ASAP7_75t_R u_lo_enable"
    broken_case switch_no_cross_gating frl_clock_switch.v \
        "        .B(sync_lo),
        .C(on_lo)," "        .B(1'b0),
        .C(1'b0),"
    broken_case lane_generator frl_lane.v "gf_multiply(feedback, 8'd120)" "gf_multiply(feedback, 8'd121)"
    broken_case lane_scrambler_tap frl_lane.v "next[15] ^ next[4] ^ next[3] ^ next[2]" "next[15] ^ next[5] ^ next[3] ^ next[2]"
    broken_case training_no_relock_wait frl_training.v \
        "wire phy_stable = ctrl_rate == rate && !pending && !relock && ready;" \
        "wire phy_stable = ctrl_rate == rate && !pending && ready;"
    broken_case training_park_source frl_training.v "wire park_hi = next_rate >= 3'd3;" "wire park_hi = next_rate < 3'd3;"
    broken_case training_short_settle frl_training.v \
        "wire halted = synced && settle == 5'd31" "wire halted = synced && settle >= 5'd7"
    broken_case training_pass_dropped frl_training.v \
        "end else if ((scdc_new || pass_waiting) && halted) begin" "end else if (scdc_new && halted) begin"
    broken_case link_rate_reset frl_link_regs.v "            if (on_lo) begin" "            if (1'b1) begin"
    broken_case link_lane_clock_open frl_link_regs.v "phy_lane_en[lane] || drain != 3'd0;" "phy_lane_en[lane] || 1'b1;"
    broken_case regs_clear_wins frl_regs.v \
        "irq_status <= (irq_status & ~irq_clear) | irq_events;" \
        "irq_status <= (irq_status | irq_events) & ~irq_clear;"
}

# MAIN
need iverilog
need vvp
need python3
case ${1:-all} in
    lint) lint ;;
    lane) lane ;;
    switch) switch ;;
    training) training ;;
    regs) regs ;;
    broken) broken ;;
    all)
        lint
        lane
        switch
        training
        regs
        broken ;;
    *) fail "unknown step ${1}" ;;
esac

if [ $FAILED -ne 0 ]; then
    echo "RESULT FAIL"
    exit 1
fi
echo "RESULT PASS"
