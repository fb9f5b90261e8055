#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import frl_model as model

# VIDEO CASES
# Sync intervals count valid cycles from the start of the line's blanking and may
# reach into the DE run, so a sync can be asserted at the first active pixel.
VIDEO_CASES = {
    "video24_width16": dict(video_format=0, h_active=16, negative=False, lines=[
        dict(blanking=8, run=16, vsync=(2, 5), hsync=(0, 2)),
        dict(blanking=5, run=16, hsync=(4, 7)),
        dict(blanking=12, run=16, hsync=(0, 3)),
    ]),
    "video30_width37": dict(video_format=1, h_active=37, negative=False, lines=[
        dict(blanking=7, run=37, vsync=(1, 4), hsync=(0, 2)),
        dict(blanking=9, run=37, hsync=(0, 2)),
        dict(blanking=6, run=37, vsync=(2, 10), hsync=(0, 2)),
    ]),
    "video36_width100": dict(video_format=2, h_active=100, negative=True, lines=[
        dict(blanking=10, run=100, vsync=(3, 6), hsync=(0, 2)),
        dict(blanking=4, run=100, hsync=(0, 2)),
        dict(blanking=11, run=100, hsync=(0, 2)),
    ]),
    "video_short_run": dict(video_format=1, h_active=37, negative=False, lines=[
        dict(blanking=6, run=37, vsync=(1, 3), hsync=(0, 2)),
        dict(blanking=6, run=20, hsync=(0, 2)),
        dict(blanking=6, run=37, hsync=(0, 2)),
    ]),
    "video_long_run": dict(video_format=2, h_active=16, negative=False, lines=[
        dict(blanking=6, run=16, vsync=(1, 3), hsync=(0, 2)),
        dict(blanking=6, run=25, hsync=(0, 2)),
        dict(blanking=6, run=16, hsync=(0, 2)),
    ]),
}

TRAILING_BLANKING = 4


def asserted(interval, offset):
    return interval is not None and interval[0] <= offset < interval[1]


def video_cycles(case, source):
    rest = 1 if case["negative"] else 0
    cycles = []

    for line in case["lines"]:
        for offset in range(line["blanking"] + line["run"]):
            vsync = rest ^ asserted(line.get("vsync"), offset)
            hsync = rest ^ asserted(line.get("hsync"), offset)
            de = int(offset >= line["blanking"])
            cycles.append((vsync, hsync, de, source.getrandbits(36)))

    for _ in range(TRAILING_BLANKING):
        cycles.append((rest, rest, 0, source.getrandbits(36)))
    return cycles


def stimulus_word(cycle):
    vsync, hsync, de, data = cycle
    return (vsync << 38) | (hsync << 37) | (de << 36) | data


# ISLAND CASES
# Each packet is given by the number of beats offered; isl_last is on the final one.
ISLAND_CASES = {
    "island_normal": [4, 4, 4],
    "island_short": [4, 2, 4],
    "island_long": [4, 6, 4],
}


def island_beats(lengths, source):
    beats = []
    for length in lengths:
        for beat in range(length):
            beats.append((int(beat == length - 1), source.getrandbits(64)))
    return beats


# OUTPUT
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            if not 0 <= value < 16 ** digits:
                raise ValueError("%s: 0x%X does not fit %d hex digits" % (path.name, value, digits))
            handle.write("%0*x\n" % (digits, value))


def write_counts(path, counts):
    values = [counts.get(name, 0) for name in
              ("pixels_dropped", "lines_adjusted", "packets", "packets_malformed")]
    write_hex(path, values, 4)


def main():
    parser = argparse.ArgumentParser()
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--output", type=pathlib.Path, default=default)
    arguments = parser.parse_args()
    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)
    written = []

    # Every file listed in written is made here; edit this script, not the data.
    for seed, (name, case) in enumerate(VIDEO_CASES.items()):
        source = random.Random(100 + seed)
        cycles = video_cycles(case, source)
        characters, lines, counts = model.pack_video(cycles, case["h_active"], case["video_format"])
        if len(lines) != len(case["lines"]):
            raise RuntimeError("%s: %d lines packed, %d offered" % (name, len(lines), len(case["lines"])))
        write_hex(output / (name + ".regs"), [case["h_active"], case["video_format"]], 4)
        write_hex(output / (name + ".stim.hex"), [stimulus_word(cycle) for cycle in cycles], 10)
        write_hex(output / (name + ".video.hex"), characters, 4)
        write_counts(output / (name + ".count"), counts)
        written += [name + suffix for suffix in (".regs", ".stim.hex", ".video.hex", ".count")]

    for seed, (name, lengths) in enumerate(ISLAND_CASES.items()):
        source = random.Random(200 + seed)
        beats = island_beats(lengths, source)
        packets, counts = model.receive_islands(beats)
        characters = [value for packet in packets for value in model.island_characters(packet)]
        write_hex(output / (name + ".isl.hex"), [(last << 64) | data for last, data in beats], 17)
        write_hex(output / (name + ".islchars.hex"), characters, 4)
        write_counts(output / (name + ".count"), counts)
        written += [name + suffix for suffix in (".isl.hex", ".islchars.hex", ".count")]

    # A running link with nothing to send: SR, then four blocks of GAP and parity
    filler = model.SlotFiller([], [], 4)
    lanes = model.link_characters(filler, 4, 1, first_start=model.SR)
    for lane in range(4):
        write_hex(output / ("idle.lane%d.hex" % lane), lanes[lane], 5)
        written.append("idle.lane%d.hex" % lane)

    for pattern in range(5, 9):
        for lane in range(4):
            name = "ltp%d.lane%d.hex" % (pattern, lane)
            write_hex(output / name, model.pattern_characters(lane, pattern, 64), 5)
            written.append(name)

    total = sum((output / name).stat().st_size for name in written)
    print("wrote %d files, %d bytes, to %s" % (len(written), total, output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
