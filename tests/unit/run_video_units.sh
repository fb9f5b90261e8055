#!/bin/bash
set -u

out=${1:-build/unit/video}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
failures=0

# LIBRARY CELLS
# The clock gate, mux and inverter come from the platform's own models.
for tool in iverilog vvp verilator python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done
awk '/^module (ICGx1|AO22x2|INVx2)_ASAP7_75t_R /,/^endmodule/' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/cells.v"
awk '/^primitive altos_latch /,/^endprimitive/' "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> "$out/cells.v"
if [ "$(grep -c '^module\|^primitive' "$out/cells.v")" != 4 ]; then
    echo "FAIL library cell models not found under $cells"
    exit 1
fi

# BENCHES
macros="rtl/frl_sram_128x64.v rtl/frl_sram_64x64.v rtl/frl_clock_gate.v $out/cells.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
regfile="tests/unit/regfile_tb.v $macros"
gating="tests/unit/sram_clock_gate_tb.v $macros"
wrappers="tests/unit/wrappers_tb.v rtl/frl_reset_sync.v rtl/frl_sync.v rtl/frl_clock_gate.v rtl/frl_clock_mux.v $out/cells.v"
packer="tests/unit/packer_tb.v rtl/frl_packer.v rtl/frl_clock_gate.v $out/cells.v"
fifo="tests/unit/video_fifo_tb.v rtl/frl_video_fifo.v rtl/frl_sync.v rtl/frl_reset_sync.v rtl/frl_sram_128x64.v rtl/frl_clock_gate.v $out/cells.v models/fakeregfile_128x64.v"
path="tests/unit/video_path_tb.v rtl/frl_packer.v rtl/frl_video_fifo.v rtl/frl_clock_gate.v rtl/frl_sync.v rtl/frl_sram_128x64.v models/fakeregfile_128x64.v $out/cells.v"

judge() {
    local name=$1
    local log=$2
    if [ "$(grep -v '^- \|\$finish' "$log" | tail -1 | cut -d' ' -f1)" = PASS ] && ! grep -q '^FAIL' "$log"; then
        echo "pass $name: $(grep '^PASS' "$log")"
    else
        echo "FAIL $name (see $log)"
        failures=$((failures + 1))
    fi
}

icarus() {
    local name=$1
    local top=$2
    local width=$3
    local files=$4
    local args=${5:-}
    local log="$out/$name.icarus.log"
    local parameter=""
    if [ $width -ne 0 ]; then
        parameter="-P$top.PACK_WIDTH=$width"
    fi
    if iverilog -g2012 $parameter -o "$out/$name.vvp" $files > "$log" 2>&1; then
        timeout 60 vvp -n "$out/$name.vvp" $args >> "$log" 2>&1
    fi
    judge "$name on icarus" "$log"
}

verilate() {
    local name=$1
    local top=$2
    local width=$3
    local files=$4
    local args=${5:-}
    local log="$out/$name.verilator.log"
    local parameter=""
    if [ $width -ne 0 ]; then
        parameter="-GPACK_WIDTH=$width"
    fi
    if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        $parameter -Mdir "$out/$name.obj" --top-module $top $files > "$log" 2>&1; then
        timeout 60 "$out/$name.obj/V$top" +verilator+rand+reset+2 $args >> "$log" 2>&1
    fi
    judge "$name on verilator" "$log"
}

icarus regfile regfile_tb 0 "$regfile"
verilate regfile regfile_tb 0 "$regfile"
icarus gating sram_clock_gate_tb 0 "$gating"
verilate gating sram_clock_gate_tb 0 "$gating"
icarus wrappers wrappers_tb 0 "$wrappers"
verilate wrappers wrappers_tb 0 "$wrappers"
for width in 256 128 192; do
    icarus packer_$width packer_tb $width "$packer"
    icarus fifo_$width video_fifo_tb $width "$fifo"
    icarus path_$width video_path_tb $width "$path"
done
verilate packer_256 packer_tb 256 "$packer" +saturate
verilate fifo_256 video_fifo_tb 256 "$fifo"
verilate path_256 video_path_tb 256 "$path"

# BROKEN WRAPPERS
# Each copy breaks the wrappers or the gate in one way, and the gating bench must
# fail on it with the check named.
edit() {
    python3 - "$@" <<'EOF'
import sys
path, old, new, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(path).read()
if text.count(old) != count:
    sys.exit("%s: edit matches %d times, not %d" % (path, text.count(old), count))
open(path, "w").write(text.replace(old, new))
EOF
}

broken() {
    local name=$1
    local expect=$2
    local dir="$out/broken/$name"
    local log="$dir/gating.log"
    shift 2
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/frl_sram_128x64.v rtl/frl_sram_64x64.v rtl/frl_clock_gate.v "$dir/"
    while [ $# -gt 0 ]; do
        if ! edit "$dir/$1" "$2" "$3" "$4"; then
            echo "FAIL broken $name: edit not applied"
            failures=$((failures + 1))
            return
        fi
        shift 4
    done
    if iverilog -g2012 -o "$dir/gating.vvp" tests/unit/sram_clock_gate_tb.v "$dir/frl_sram_128x64.v" \
            "$dir/frl_sram_64x64.v" "$dir/frl_clock_gate.v" "$out/cells.v" \
            models/fakeregfile_128x64.v models/fakeregfile_64x64.v > "$log" 2>&1; then
        timeout 60 vvp -n "$dir/gating.vvp" >> "$log" 2>&1
    fi
    if grep -q '^FAIL sram_clock_gate_tb' "$log" && grep -Eq "^FAIL .*$expect" "$log"; then
        echo "pass broken $name fails: $(grep -E -m 1 "^FAIL .*$expect" "$log")"
    else
        echo "FAIL broken $name was not detected (see $log)"
        failures=$((failures + 1))
    fi
}

broken write_gate_open "macro write clock edges for" \
    frl_sram_128x64.v ".enable   (wen_in)" ".enable   (1'b1)" 1 \
    frl_sram_64x64.v ".enable   (wen_in)" ".enable   (1'b1)" 1
broken read_gate_open "macro read clock edges for" \
    frl_sram_128x64.v ".enable   (ren_in)" ".enable   (1'b1)" 1 \
    frl_sram_64x64.v ".enable   (ren_in)" ".enable   (1'b1)" 1
broken enables_swapped "word [0-9]+ read" \
    frl_sram_128x64.v ".enable   (wen_in)" ".enable   (swap)" 1 \
    frl_sram_128x64.v ".enable   (ren_in)" ".enable   (wen_in)" 1 \
    frl_sram_128x64.v ".enable   (swap)" ".enable   (ren_in)" 1 \
    frl_sram_64x64.v ".enable   (wen_in)" ".enable   (swap)" 1 \
    frl_sram_64x64.v ".enable   (ren_in)" ".enable   (wen_in)" 1 \
    frl_sram_64x64.v ".enable   (swap)" ".enable   (ren_in)" 1
broken no_scan_enable "with test_mode high" \
    frl_sram_128x64.v ".test_mode(test_mode)," ".test_mode(1'b0)," 2 \
    frl_sram_64x64.v ".test_mode(test_mode)," ".test_mode(1'b0)," 2
broken macro_enables_tied "ungated access: read data moved" \
    frl_sram_128x64.v ".wen_in   (wen_in)," ".wen_in   (1'b1)," 1 \
    frl_sram_128x64.v ".ren_in   (ren_in)," ".ren_in   (1'b1)," 1 \
    frl_sram_64x64.v ".wen_in   (wen_in)," ".wen_in   (1'b1)," 1 \
    frl_sram_64x64.v ".ren_in   (ren_in)," ".ren_in   (1'b1)," 1
broken gate_without_latch "while the clock is high: macro write clock rose" \
    frl_clock_gate.v "    ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_mode),
        .GCLK(gclk)
    );" "    assign gclk = clk & (enable | test_mode);" 1
broken gate_clock_inverted "macro write clock rose" \
    frl_clock_gate.v ".CLK (clk)," ".CLK (~clk)," 1

if [ $failures -ne 0 ]; then
    echo "FAIL $failures bench runs"
    exit 1
fi
echo "PASS every bench run"
