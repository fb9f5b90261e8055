#!/bin/bash
set -u

out=${1:-build/unit/video}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
failures=0

# LIBRARY CELLS
# The clock gate, mux and inverter come from the platform's own models.
for tool in iverilog vvp verilator; do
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
regfile="tests/unit/regfile_tb.v rtl/frl_sram_128x64.v rtl/frl_sram_64x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
wrappers="tests/unit/wrappers_tb.v rtl/frl_reset_sync.v rtl/frl_sync.v rtl/frl_clock_gate.v rtl/frl_clock_mux.v $out/cells.v"
packer="tests/unit/packer_tb.v rtl/frl_packer.v rtl/frl_clock_gate.v $out/cells.v"
fifo="tests/unit/video_fifo_tb.v rtl/frl_video_fifo.v rtl/frl_sync.v rtl/frl_reset_sync.v rtl/frl_sram_128x64.v models/fakeregfile_128x64.v"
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

if [ $failures -ne 0 ]; then
    echo "FAIL $failures bench runs"
    exit 1
fi
echo "PASS every bench run"
