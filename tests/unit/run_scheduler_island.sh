#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
work="${BUILD:-build}/unit_scheduler_island"
mkdir -p "$work"
rm -f "$work/mutate_misses.txt"

passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "PASS $1"
}

fail() {
    failed=$((failed + 1))
    echo "FAIL $1"
}

for tool in iverilog vvp verilator yosys python3; do
    if ! command -v "$tool" >/dev/null; then
        fail "tool $tool not found"
    fi
done

island_files="rtl/frl_island_fifo.v rtl/frl_sync.v rtl/frl_sram_64x64.v rtl/frl_clock_gate.v tests/unit/cells/ICGx1_ASAP7_75t_R.v models/fakeregfile_64x64.v"
for file in rtl/frl_scheduler.v $island_files tests/cases/island_packets.txt; do
    if [ ! -f "$file" ]; then
        fail "missing $file"
    fi
done

# GENERATED CASES
# The committed island cases must be what their generator writes now.
if python3 tests/unit/island_cases.py "$work/island_packets.txt" &&
   cmp -s "$work/island_packets.txt" tests/cases/island_packets.txt; then
    pass "tests/cases/island_packets.txt matches its generator"
else
    fail "tests/cases/island_packets.txt differs from tests/unit/island_cases.py"
fi

# Runs a simulation and passes when its closing line reports no failure and no assertion fired.
simulate() {
    local name=$1
    local image=$2
    shift 2
    local log="$work/$name.log"

    if ! timeout 60 vvp -n "$image" "$@" >"$log" 2>&1; then
        fail "$name (simulator exit or time-out)"
        return
    fi
    if grep -q "^ERROR" "$log"; then
        fail "$name ($(grep -m1 '^ERROR' "$log"))"
        return
    fi
    if ! tail -n 3 "$log" | grep -Eq "^[0-9]+ passed, 0 failed$"; then
        fail "$name ($(grep -m1 FAIL "$log"))"
        return
    fi
    pass "$name: $(grep -E '^(scheduler|island)' "$log" | head -1)"
}

# Line of an assertion in an RTL file, found by its text
assertion_line() {
    grep -nF "$2" "$1" | head -1 | cut -d: -f1
}

# Runs a simulation that must fail, in the bench or by an RTL assertion.
simulate_bad() {
    local name=$1
    local image=$2
    local expect=$3
    shift 3
    local log="$work/$name.log"

    timeout 60 vvp -n "$image" "$@" >"$log" 2>&1
    if grep -Eq "$expect" "$log"; then
        pass "$name fails as it must"
    else
        fail "$name was not detected"
    fi
}

# LINT
if verilator --lint-only -Wall rtl/frl_scheduler.v >"$work/lint_scheduler.log" 2>&1; then
    pass "lint frl_scheduler"
else
    fail "lint frl_scheduler: $(grep -m1 -E '%(Warning|Error)' "$work/lint_scheduler.log")"
fi

# The macro model alone carries a timescale.
if verilator --lint-only -Wall -Wno-TIMESCALEMOD $island_files --top-module frl_island_fifo \
        >"$work/lint_island.log" 2>&1; then
    pass "lint frl_island_fifo"
else
    fail "lint frl_island_fifo: $(grep -m1 -E '%(Warning|Error)' "$work/lint_island.log")"
fi

# SCHEDULER
if iverilog -g2012 -o "$work/scheduler.vvp" tests/unit/frl_scheduler_tb.sv rtl/frl_scheduler.v \
        2>"$work/scheduler_build.log" &&
   iverilog -g2012 -Pfrl_scheduler_tb.PACK_WIDTH=128 -o "$work/scheduler128.vvp" \
        tests/unit/frl_scheduler_tb.sv rtl/frl_scheduler.v 2>>"$work/scheduler_build.log"; then
    simulate scheduler_256 "$work/scheduler.vvp"
    simulate scheduler_128 "$work/scheduler128.vvp"
    for fault in video level island; do
        simulate_bad "scheduler_inject_$fault" "$work/scheduler.vvp" "^FAIL" "+inject=$fault"
    done
else
    fail "scheduler bench build: $(head -1 "$work/scheduler_build.log")"
fi

# ISLAND FIFO
if iverilog -g2012 -o "$work/island.vvp" tests/unit/frl_island_fifo_tb.sv $island_files \
        2>"$work/island_build.log"; then
    simulate island_lclk_1500 "$work/island.vvp"
    simulate island_lclk_3000 "$work/island.vvp" +lclk_period=3.0
    simulate island_seed_2 "$work/island.vvp" +seed=2
    simulate_bad island_inject "$work/island.vvp" "^FAIL" +inject
else
    fail "island bench build: $(head -1 "$work/island_build.log")"
fi

# ASSERTIONS ON BROKEN COPIES
# Each copy breaks the design as a review finding describes, and its RTL assertion must fire.
mutate() {
    local name=$1
    local source=$2
    local from=$3
    local to=$4
    local copy="$work/$name.v"

    # Runs in a command substitution, so a miss is kept in a file for the count at the end.
    sed "s/$from/$to/" "$source" >"$copy"
    if cmp -s "$source" "$copy"; then
        echo "$name: the change did not apply" >>"$work/mutate_misses.txt"
        return 1
    fi
    echo "$copy"
}

island_rest="rtl/frl_sync.v rtl/frl_sram_64x64.v rtl/frl_clock_gate.v tests/unit/cells/ICGx1_ASAP7_75t_R.v models/fakeregfile_64x64.v"

if copy=$(mutate r4_second_slice rtl/frl_scheduler.v \
        "wire        read_second   = " "wire        read_second   = 1'b0 \&\& "); then
    if iverilog -g2012 -o "$work/r4.vvp" tests/unit/frl_scheduler_tb.sv "$copy" 2>/dev/null; then
        simulate_bad r4_assertion "$work/r4.vvp" \
            "^ERROR: $copy:$(assertion_line rtl/frl_scheduler.v 'assert (check_enable_2[macro]);'):"
    else
        fail "r4_assertion: bench build"
    fi
fi

if copy=$(mutate r2_binary_count rtl/frl_island_fifo.v \
        "write_gray <= write_packets ^ {1'b0, write_packets\[5:1\]};" "write_gray <= write_packets;"); then
    if iverilog -g2012 -o "$work/r2.vvp" tests/unit/frl_island_fifo_tb.sv "$copy" $island_rest 2>/dev/null; then
        simulate_bad r2_assertion "$work/r2.vvp" \
            "^ERROR: $copy:$(assertion_line rtl/frl_island_fifo.v 'assert ((write_gray_step &'):"
    else
        fail "r2_assertion: bench build"
    fi
fi

if copy=$(mutate r5_no_padding rtl/frl_island_fifo.v \
        "mode_next = MODE_PAD;" "mode_next = MODE_RECEIVE;"); then
    if iverilog -g2012 -o "$work/r5.vvp" tests/unit/frl_island_fifo_tb.sv "$copy" $island_rest 2>/dev/null; then
        simulate_bad r5_assertion "$work/r5.vvp" \
            "^ERROR: $copy:$(assertion_line rtl/frl_island_fifo.v 'assert (beat_first =='):"
    else
        fail "r5_assertion: bench build"
    fi
fi

# BENCH CHECKS ON BROKEN COPIES
if copy=$(mutate stale_read_count rtl/frl_island_fifo.v \
        "read_packets_wclk <= read_zero_seen ? gray_to_binary(read_gray_wclk) : 6'd0;" \
        "read_packets_wclk <= gray_to_binary(read_gray_wclk);"); then
    if iverilog -g2012 -o "$work/stale.vvp" tests/unit/frl_island_fifo_tb.sv "$copy" $island_rest 2>/dev/null; then
        simulate_bad stale_read_count "$work/stale.vvp" "^FAIL 32 packets taken while the read side is held"
    else
        fail "stale_read_count: bench build"
    fi
fi

if copy=$(mutate slow_prefetch rtl/frl_island_fifo.v \
        "available \&\& (move || " "available \&\& (1'b0 || "); then
    if iverilog -g2012 -o "$work/prefetch.vvp" tests/unit/frl_island_fifo_tb.sv "$copy" $island_rest 2>/dev/null; then
        simulate_bad slow_prefetch "$work/prefetch.vvp" "^FAIL packets follow each other within five"
    else
        fail "slow_prefetch: bench build"
    fi
fi

if copy=$(mutate ready_in_reset rtl/frl_island_fifo.v \
        "assign isl_ready = ready \&\& wrst_n;" "assign isl_ready = ready;"); then
    if iverilog -g2012 -o "$work/ready.vvp" tests/unit/frl_island_fifo_tb.sv "$copy" $island_rest 2>/dev/null; then
        simulate_bad ready_in_reset "$work/ready.vvp" "^FAIL isl_ready high in reset"
    else
        fail "ready_in_reset: bench build"
    fi
fi

if copy=$(mutate short_error_event rtl/frl_island_fifo.v \
        "cut_packet || short_packet || malformed_event;" "cut_packet || short_packet;"); then
    if iverilog -g2012 -o "$work/error.vvp" tests/unit/frl_island_fifo_tb.sv "$copy" $island_rest 2>/dev/null; then
        simulate_bad short_error_event "$work/error.vvp" "^FAIL error_event lasts two vclk cycles"
    else
        fail "short_error_event: bench build"
    fi
fi

if copy=$(mutate early_stopped rtl/frl_scheduler.v "drain <= 3'd7;" "drain <= 3'd3;"); then
    if iverilog -g2012 -o "$work/stopped.vvp" tests/unit/frl_scheduler_tb.sv "$copy" 2>/dev/null; then
        simulate_bad early_stopped "$work/stopped.vvp" "^FAIL stopped only after the lanes drained"
    else
        fail "early_stopped: bench build"
    fi
fi

# SYNTHESIS
# Assertions are removed as the flow removes them. The macro wrapper and synchronizer stay black boxes.
synthesize() {
    local top=$1
    shift
    local log="$work/synth_$top.log"

    if ! timeout 600 yosys -q -l "$log" -p "read_slang $*; hierarchy -top $top; chformal -remove; \
            synth -top $top; select -assert-none t:\$dlatch t:\$_DLATCH_*; check -assert" >/dev/null 2>&1; then
        fail "synthesis $top: $(grep -m1 -E 'ERROR|Warning' "$log")"
        return
    fi

    local cells
    local flops
    cells=$(awk -v top="=== $top ===" '$0 == top {found = 1} found && / cells$/ {print $1; exit}' "$log")
    flops=$(awk -v top="=== $top ===" '$0 == top {found = 1} found && / cells$/ {inside = 1}
        inside && /\$_[A-Z]*DFF/ {sum += $1} inside && /^$/ {print sum + 0; exit}' "$log")
    if [ -z "$cells" ] || [ -z "$flops" ]; then
        fail "synthesis $top: no cell count in the report"
        return
    fi
    pass "synthesis $top: $cells cells, $flops flip-flops, no latches, no multiple drivers"
}

synthesize frl_scheduler rtl/frl_scheduler.v
synthesize frl_island_fifo --blackboxed-module frl_sram_64x64 --blackboxed-module frl_sync $island_files

if [ -s "$work/mutate_misses.txt" ]; then
    while read -r line; do
        fail "$line"
    done <"$work/mutate_misses.txt"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
