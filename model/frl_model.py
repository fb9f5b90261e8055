#!/usr/bin/env python3
import argparse
import random
import sys

# CHARACTERS
CONTROL = 0
VIDEO = 1
ISLAND = 2
PARITY = 3

SR = 0xE4B1
SRL = 0x1B4E
SSB = 0x8D72
GAP = 0x728D

BLOCK_DATA = 251
BLOCK_PARITY = 4
BLOCKS = 4
SUPER_BLOCK = 1 + BLOCKS * (BLOCK_DATA + BLOCK_PARITY)

WORD_CHARACTERS = 16
PACKET_CHARACTERS = 18

FORMAT_BPP = {0: 24, 1: 30, 2: 36}

# name, lanes, clock source
RATES = [
    ("4x12", 4, "lclk_hi"),
    ("4x10", 4, "lclk_hi"),
    ("4x8", 4, "lclk_hi"),
    ("4x6", 4, "lclk_lo"),
    ("3x6", 3, "lclk_lo"),
    ("3x3", 3, "lclk_lo"),
]


def character(kind, payload):
    return (kind << 16) | payload


# GF(2^8) ARITHMETIC
FIELD_POLYNOMIAL = 0x11D
GENERATOR = [1, 15, 54, 120, 64]


def build_tables(polynomial):
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= polynomial
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = build_tables(FIELD_POLYNOMIAL)


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def element_order(polynomial):
    value = 2
    for order in range(1, 256):
        if value == 1:
            return order
        value <<= 1
        if value & 0x100:
            value ^= polynomial
    return 0


# REED-SOLOMON
def rs_parity(message):
    remainder = [0] * BLOCK_PARITY
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(BLOCK_PARITY):
                remainder[i] ^= multiply(feedback, GENERATOR[i + 1])
    return remainder


def rs_syndromes(codeword):
    syndromes = []
    for j in range(BLOCK_PARITY):
        root = EXP[j]
        value = 0
        for symbol in codeword:
            value = multiply(value, root) ^ symbol
        syndromes.append(value)
    return syndromes


def generator_from_roots():
    polynomial = [1]
    for j in range(BLOCK_PARITY):
        root = EXP[j]
        product = polynomial + [0]
        for i, coefficient in enumerate(polynomial):
            product[i + 1] ^= multiply(coefficient, root)
        polynomial = product
    return polynomial


# SCRAMBLER
def scrambler_seed(lane):
    return 0xFFFF - lane


def scrambler_step(state):
    feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
    return ((state << 1) | feedback) & 0xFFFF


class Scrambler:
    def __init__(self, lane):
        self.lane = lane
        self.state = scrambler_seed(lane)

    def reset(self):
        self.state = scrambler_seed(self.lane)

    def word(self):
        word = self.state
        for _ in range(16):
            self.state = scrambler_step(self.state)
        return word


def scrambler_period(seed):
    state = scrambler_step(seed)
    steps = 1
    while state != seed:
        state = scrambler_step(state)
        steps += 1
        if steps > 0x10000:
            return 0
    return steps


# VIDEO PACKER
def effective_h_active(value):
    value &= 0x1FFF
    return value if value else 1


def effective_format(value):
    value &= 3
    return 2 if value == 3 else value


def cut_pixel(data, bpp):
    width = bpp // 3
    pixel = 0
    for component in range(3):
        top = (data >> (12 * component + 12 - width)) & ((1 << width) - 1)
        pixel |= top << (width * component)
    return pixel


def line_words(h_active, bpp):
    return -(-h_active * bpp // (16 * WORD_CHARACTERS))


def pixel_characters(pixels, bpp):
    stream = 0
    for n, pixel in enumerate(pixels):
        stream |= pixel << (n * bpp)
    count = line_words(len(pixels), bpp) * WORD_CHARACTERS
    return [(stream >> (16 * j)) & 0xFFFF for j in range(count)]


def header_characters(h_active, blanking, hsync, vsync, frame_start, video_format, line_number):
    header = [0] * WORD_CHARACTERS
    header[0] = h_active
    header[1] = blanking
    header[2] = hsync | (vsync << 1) | (frame_start << 2) | (video_format << 4)
    header[3] = line_number
    return header


def pack_video(cycles, h_active, video_format):
    h_active = effective_h_active(h_active)
    video_format = effective_format(video_format)
    bpp = FORMAT_BPP[video_format]
    characters = []
    lines = []
    lines_adjusted = 0

    blanking = None  # None until the first line after reset has ended
    frame_start = False
    previous_vsync = 0
    next_line_number = 0
    in_run = False
    run_adjusted = False
    header = []
    pixels = []

    for vsync, hsync, de, data in cycles:
        if de:
            if not in_run:
                in_run = True
                run_adjusted = False
                line_number = 0 if frame_start else next_line_number
                next_line_number = (line_number + 1) & 0xFFFF
                header = header_characters(h_active, 0xFFFF if blanking is None else blanking,
                                           hsync, vsync, int(frame_start), video_format, line_number)
                pixels = []
            if len(pixels) < h_active:
                pixels.append(cut_pixel(data, bpp))
                if len(pixels) == h_active:
                    lines.append(dict(header=header, pixels=list(pixels)))
                    characters += header + pixel_characters(pixels, bpp)
            elif not run_adjusted:
                run_adjusted = True
                lines_adjusted = min(lines_adjusted + 1, 0xFFFF)
        else:
            if in_run:
                in_run = False
                if len(pixels) < h_active:
                    pixels += [0] * (h_active - len(pixels))
                    lines.append(dict(header=header, pixels=list(pixels)))
                    characters += header + pixel_characters(pixels, bpp)
                    lines_adjusted = min(lines_adjusted + 1, 0xFFFF)
                blanking = 0
                frame_start = False
            if blanking is not None:
                blanking = min(blanking + 1, 0xFFFF)
            if vsync and not previous_vsync:
                frame_start = True
        previous_vsync = vsync

    counts = dict(pixels_dropped=0, lines_adjusted=lines_adjusted)
    return characters, lines, counts


def unpack_video(characters):
    lines = []
    position = 0
    while position < len(characters):
        header = characters[position:position + WORD_CHARACTERS]
        h_active = header[0] & 0x1FFF
        bpp = FORMAT_BPP[effective_format(header[2] >> 4)]
        count = line_words(h_active, bpp) * WORD_CHARACTERS
        body = characters[position + WORD_CHARACTERS:position + WORD_CHARACTERS + count]
        if len(body) != count:
            raise ValueError("video stream ends inside a line")
        stream = 0
        for j, value in enumerate(body):
            stream |= value << (16 * j)
        pixels = [(stream >> (n * bpp)) & ((1 << bpp) - 1) for n in range(h_active)]
        lines.append(dict(header=header, pixels=pixels))
        position += WORD_CHARACTERS + count
    return lines


# ISLAND PACKETS
def bch_parity(data):
    register = 0
    for byte in data:
        for bit in range(8):
            feedback = ((byte >> bit) & 1) ^ (register & 1)
            register >>= 1
            if feedback:
                register ^= 0x83
    return register


def bch_parity_by_division(data):
    # x^8 + x^7 + x^6 + 1, bits taken in the order sent (bit 0 of byte 0 first)
    bits = [(byte >> bit) & 1 for byte in data for bit in range(8)] + [0] * 8
    divisor = [1, 1, 1, 0, 0, 0, 0, 0, 1]
    for i in range(len(bits) - 8):
        if bits[i]:
            for j in range(9):
                bits[i + j] ^= divisor[j]
    remainder = bits[-8:]
    return sum(bit << position for position, bit in enumerate(remainder))


def island_bytes(packet):
    out = packet[0:3] + [bch_parity(packet[0:3])]
    for k in range(4):
        subpacket = packet[3 + 7 * k:10 + 7 * k]
        out += subpacket + [bch_parity(subpacket)]
    return out


def island_characters(packet):
    out = island_bytes(packet)
    return [out[2 * i] | (out[2 * i + 1] << 8) for i in range(PACKET_CHARACTERS)]


def receive_islands(beats):
    packets = []
    malformed = 0
    discarding = False
    current = []

    for last, data in beats:
        if discarding:
            if last:
                discarding = False
            continue
        current.append(data)
        if last or len(current) == 4:
            if len(current) < 4 or not last:
                malformed = min(malformed + 1, 0xFFFF)
            discarding = not last
            current += [0] * (4 - len(current))
            packets.append([(current[i // 8] >> (8 * (i % 8))) & 0xFF for i in range(32)])
            current = []

    counts = dict(packets=len(packets) & 0xFFFF, packets_malformed=malformed)
    return packets, counts


# SLOT FILLING
class SlotFiller:
    # video_written and packets_written give what is in the FIFOs at an lclk cycle;
    # by default everything is there from the start.
    def __init__(self, video, packets, lanes, video_written=None, packets_written=None):
        self.video = video
        self.packets = packets
        self.lanes = lanes
        self.video_written = video_written or (lambda cycle: len(video))
        self.packets_written = packets_written or (lambda cycle: len(packets))
        self.video_position = 0
        self.packet_index = 0
        self.packet_position = 0

    def video_available(self, cycle):
        return min(self.video_written(cycle), len(self.video)) - self.video_position

    def take_island(self):
        packet = self.packets[self.packet_index]
        count = min(self.lanes, PACKET_CHARACTERS - self.packet_position)
        slot = [(ISLAND, packet[self.packet_position + i]) for i in range(count)]
        self.packet_position += count
        if self.packet_position == PACKET_CHARACTERS:
            self.packet_index += 1
            self.packet_position = 0
        return slot

    def take_video(self, count):
        slot = [(VIDEO, self.video[self.video_position + i]) for i in range(count)]
        self.video_position += count
        return slot

    def next_slot(self, cycle):
        available = self.video_available(cycle)
        complete = min(self.packets_written(cycle), len(self.packets)) - self.packet_index

        if self.packet_position:
            slot = self.take_island()
        elif available >= self.lanes:
            slot = self.take_video(self.lanes)
        elif complete > 0:
            slot = self.take_island()
        elif available > 0:
            slot = self.take_video(available)
        else:
            slot = []

        return slot + [(CONTROL, GAP)] * (self.lanes - len(slot))


# FRAMING AND LANES
def link_characters(filler, lanes, super_blocks, sr_period=16, first_start=SRL):
    sr_period = sr_period & 0xFF or 1
    scramblers = [Scrambler(lane) for lane in range(lanes)]
    output = [[] for _ in range(4)]
    cycle = 0

    for super_block in range(super_blocks):
        if super_block % sr_period:
            start = SSB
        elif super_block == 0:
            start = first_start
        else:
            start = SR
        for lane in range(lanes):
            if start != SSB:
                scramblers[lane].reset()
            output[lane].append(character(CONTROL, start))
        cycle += 1

        for block in range(BLOCKS):
            high = [[] for _ in range(lanes)]
            low = [[] for _ in range(lanes)]

            for _ in range(BLOCK_DATA):
                slot = filler.next_slot(cycle)
                for lane, (kind, value) in enumerate(slot):
                    word = scramblers[lane].word()
                    payload = value if kind == CONTROL else value ^ word
                    output[lane].append(character(kind, payload))
                    high[lane].append(payload >> 8)
                    low[lane].append(payload & 0xFF)
                cycle += 1

            for lane in range(lanes):
                high_parity = rs_parity(high[lane])
                low_parity = rs_parity(low[lane])
                for j in range(BLOCK_PARITY):
                    output[lane].append(character(PARITY, (high_parity[j] << 8) | low_parity[j]))
            cycle += BLOCK_PARITY

    for lane in range(lanes, 4):
        output[lane] = [0] * len(output[0])
    return output


def receive_link(output, lanes):
    errors = []
    scramblers = [Scrambler(lane) for lane in range(lanes)]
    video = []
    islands = []
    length = len(output[0])
    if length % SUPER_BLOCK:
        errors.append("lane length %d is not whole super blocks" % length)
        length -= length % SUPER_BLOCK

    for base in range(0, length, SUPER_BLOCK):
        starts = {output[lane][base] for lane in range(lanes)}
        if len(starts) != 1 or starts.pop() not in (SR, SRL, SSB):
            errors.append("cycle %d: no common start character" % base)
        for lane in range(lanes):
            if output[lane][base] != SSB:
                scramblers[lane].reset()

        for block in range(BLOCKS):
            first = base + 1 + block * (BLOCK_DATA + BLOCK_PARITY)
            for lane in range(lanes):
                sent = output[lane][first:first + BLOCK_DATA + BLOCK_PARITY]
                if any(value >> 16 != PARITY for value in sent[BLOCK_DATA:]):
                    errors.append("lane %d cycle %d: parity slot without parity" % (lane, first))
                for part, shift in (("high", 8), ("low", 0)):
                    codeword = [(value >> shift) & 0xFF for value in sent]
                    if any(rs_syndromes(codeword)):
                        errors.append("lane %d cycle %d: %s codeword syndromes" % (lane, first, part))

            for cycle in range(first, first + BLOCK_DATA):
                kinds = set()
                for lane in range(lanes):
                    value = output[lane][cycle]
                    word = scramblers[lane].word()
                    kind = value >> 16
                    payload = value & 0xFFFF
                    if kind == VIDEO:
                        video.append(payload ^ word)
                    elif kind == ISLAND:
                        islands.append(payload ^ word)
                    elif payload != GAP:
                        errors.append("lane %d cycle %d: bad data character" % (lane, cycle))
                    kinds.add(kind)
                if len(kinds - {CONTROL}) > 1:
                    errors.append("cycle %d: slot mixes video and island" % cycle)

    return video, islands, errors


# TRAINING PATTERNS
PATTERN_CONSTANTS = {5: 0x0000, 6: 0xFFFF, 7: 0x5555, 8: 0xAAAA}
PATTERN_FIXED = {1: 0x3FFFF, 2: 0x00000, 3: 0x2AAAA, 4: 0x3FE00}


def pattern_characters(lane, pattern, count):
    if pattern == 0:
        return [character(CONTROL, GAP)] * count
    if pattern in PATTERN_FIXED:
        return [PATTERN_FIXED[pattern]] * count
    scrambler = Scrambler(lane)
    return [character(VIDEO, scrambler.word() ^ PATTERN_CONSTANTS[pattern]) for _ in range(count)]


# TRAINING CONTROLLER
IDLE, PARK, RATE, SELECT, TRAIN, RUN, DOWN, RESTART = range(8)
STATE_NAMES = ["IDLE", "PARK", "RATE", "SELECT", "TRAIN", "RUN", "DOWN", "RESTART"]

IRQ_LINK_DOWN = 1
IRQ_RATE_STEP = 2
IRQ_LINK_UP = 4


class TrainingController:
    # Rate steps are taken as one event: PARK, RATE and SELECT are passed through
    # at once, and a time-out is an event of the script.
    def __init__(self):
        self.state = IDLE
        self.rate = 0
        self.link_down = False
        self.patterns = [0] * 4
        self.ffe = [0] * 4
        self.irq = 0

    def lanes(self):
        return RATES[min(self.rate, len(RATES) - 1)][1]

    def clear_lanes(self):
        self.patterns = [0] * 4
        self.ffe = [0] * 4

    def step_down(self):
        self.clear_lanes()
        if self.rate + 1 >= len(RATES):
            self.state = DOWN
            self.link_down = True
            self.irq |= IRQ_LINK_DOWN
        else:
            self.rate += 1
            self.state = TRAIN
            self.irq |= IRQ_RATE_STEP

    def enable(self, on):
        if not on:
            self.state = IDLE
        elif self.state == IDLE:
            if self.link_down:
                self.rate = 0
                self.link_down = False
                self.clear_lanes()
            self.state = TRAIN

    def timeout(self):
        if self.state == TRAIN:
            self.step_down()

    def status(self, word):
        if self.state not in (TRAIN, RUN):
            return
        nibbles = [(word >> (4 * k)) & 0xF for k in range(self.lanes())]
        nibbles = [0 if 9 <= value <= 0xD else value for value in nibbles]
        lower = any(value == 0xF or (value == 0xE and self.ffe[k] == 3)
                    for k, value in enumerate(nibbles))

        if not any(nibbles):
            if self.state == TRAIN:
                self.state = RUN
                self.irq |= IRQ_LINK_UP
            return
        if lower:
            self.step_down()
            return

        self.state = TRAIN
        for k, value in enumerate(nibbles):
            if 1 <= value <= 8:
                self.patterns[k] = value
            elif value == 0xE:
                self.ffe[k] += 1

    def snapshot(self):
        lanes = 0 if self.state == DOWN else self.lanes()
        return dict(state=STATE_NAMES[self.state], rate=self.rate, lanes=lanes,
                    patterns=list(self.patterns), ffe=list(self.ffe), irq=self.irq)


def run_training(script):
    controller = TrainingController()
    trace = []
    for event in script:
        controller.irq = 0
        if event == "enable":
            controller.enable(True)
        elif event == "disable":
            controller.enable(False)
        elif event == "timeout":
            controller.timeout()
        else:
            controller.status(event)
        trace.append(controller.snapshot())
    return trace


# SELF-TEST
def video_stimulus(source, lines):
    cycles = [(0, 0, 0, source.getrandbits(36)) for _ in range(3)]
    for index, run in enumerate(lines):
        cycles += [(int(index == 0 and i >= 2), int(i == 1), 0, source.getrandbits(36)) for i in range(6)]
        cycles += [(0, 0, 1, source.getrandbits(36)) for _ in range(run)]
    cycles += [(0, 0, 0, 0)] * 4
    return cycles


def check_field(corrupt):
    polynomial = 0x11B if corrupt else FIELD_POLYNOMIAL
    order = element_order(polynomial)
    if order != 255:
        return "alpha has order %d under 0x%X" % (order, polynomial)
    return ""


def check_generator(corrupt):
    expected = list(GENERATOR)
    if corrupt:
        expected[2] ^= 1
    found = generator_from_roots()
    if found != expected:
        return "roots alpha^0..alpha^3 give %s, g(x) is %s" % (found, expected)
    return ""


def check_codewords(corrupt):
    source = random.Random(1)
    messages = [[0x72] * BLOCK_DATA, [0x8D] * BLOCK_DATA, [0] * BLOCK_DATA]
    messages += [[source.getrandbits(8) for _ in range(BLOCK_DATA)] for _ in range(20)]
    for index, message in enumerate(messages):
        codeword = message + rs_parity(message)
        if corrupt and index == 3:
            codeword[100] ^= 0x10
        syndromes = rs_syndromes(codeword)
        if any(syndromes):
            return "codeword %d has syndromes %s" % (index, syndromes)
    return ""


def check_scrambler(corrupt):
    for lane in range(4):
        seed = 0 if corrupt and lane == 2 else scrambler_seed(lane)
        period = scrambler_period(seed)
        if period != 65535:
            return "lane %d seed 0x%04X repeats after %d steps" % (lane, seed, period)
    scrambler = Scrambler(0)
    scrambler.word()
    words = 1
    while scrambler.state != scrambler_seed(0) and words <= 65535:
        scrambler.word()
        words += 1
    if words != 65535:
        return "lane 0 words repeat after %d characters" % words
    return ""


def check_bch(corrupt):
    known = [([0x01], 0xD9), ([0x80], 0x83), ([0x00, 0x00, 0x00], 0x00)]
    for data, parity in known:
        if bch_parity(data) != parity:
            return "parity of %s is 0x%02X, expected 0x%02X" % (data, bch_parity(data), parity)
    source = random.Random(2)
    for index in range(50):
        data = [source.getrandbits(8) for _ in range(3 if index % 2 else 7)]
        parity = bch_parity(data)
        if corrupt and index == 7:
            data[1] ^= 0x04
        if bch_parity_by_division(data) != parity:
            return "pattern %d: serial and division parity differ" % index
        if bch_parity(data + [parity]):
            return "pattern %d: codeword leaves a residue" % index
    return ""


def check_packer(corrupt):
    header = header_characters(1, 0xFFFF, 0, 0, 1, 1, 0)
    expected = header + [0x23FF, 0x2AF1] + [0] * 14
    found, _, _ = pack_video([(0, 0, 0, 0), (1, 0, 0, 0), (0, 0, 1, 0xABC123FFF), (0, 0, 0, 0)], 1, 1)
    if found != expected:
        return "one 30 bpp pixel packs to %s" % [hex(value) for value in found]

    source = random.Random(3)
    for video_format, h_active in ((0, 37), (1, 100), (2, 23)):
        cycles = video_stimulus(source, [h_active, h_active - 5, h_active + 7])
        characters, lines, counts = pack_video(cycles, h_active, video_format)
        if corrupt and video_format == 1:
            del characters[40]
        try:
            recovered = unpack_video(characters)
        except ValueError as error:
            return "format %d: %s" % (video_format, error)
        if recovered != lines or counts["lines_adjusted"] != 2:
            return "format %d: unpacked lines differ" % video_format
    return ""


def check_slots(corrupt):
    video = list(range(0x100, 0x10A))
    packet = list(range(0x200, 0x212))
    filler = SlotFiller(video, [packet], 4)
    found = [[kind for kind, _ in filler.next_slot(0)] for _ in range(9)]
    if corrupt:
        found[5][2] = VIDEO
    V, I, G = VIDEO, ISLAND, CONTROL
    expected = [[V] * 4, [V] * 4] + [[I] * 4] * 4 + [[I, I, G, G], [V, V, G, G], [G] * 4]
    if found != expected:
        return "slot kinds %s" % found
    return ""


def check_link(corrupt):
    source = random.Random(4)
    for lanes in (4, 3):
        cycles = video_stimulus(source, [300, 300, 300])
        video, _, _ = pack_video(cycles, 300, 1)
        packets = [island_characters([source.getrandbits(8) for _ in range(32)]) for _ in range(7)]

        def video_written(cycle):
            return WORD_CHARACTERS * (cycle // 7)

        def packets_written(cycle):
            return cycle // 150

        filler = SlotFiller(video, packets, lanes, video_written, packets_written)
        output = link_characters(filler, lanes, 3, sr_period=2)
        if corrupt and lanes == 3:
            output[1][600] ^= 0x00100
        received_video, received_islands, errors = receive_link(output, lanes)
        if errors:
            return "%d lanes: %s" % (lanes, errors[0])
        if received_video != video[:len(received_video)] or filler.video_position != len(received_video):
            return "%d lanes: video stream differs" % lanes
        if received_islands != sum(packets, [])[:len(received_islands)]:
            return "%d lanes: island stream differs" % lanes
        if filler.video_position != len(video) or filler.packet_index != len(packets):
            return "%d lanes: streams not drained in three super blocks" % lanes
        if any(output[3]) and lanes == 3:
            return "lane 3 is not 0 at 3 lanes"
    return ""


def check_training(corrupt):
    script = ["enable", 0x0001, 0x00E5, 0x9000, 0x0300, 0x0F00, "timeout", "timeout", "timeout",
              0xF000, 0x0EEE, 0x000E, 0x000E, 0x000E, "timeout", 0x0001, "disable", "enable"]
    if corrupt:
        script[3] = 0x9001
    expected = [
        ("TRAIN", 0, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("TRAIN", 0, [1, 0, 0, 0], [0, 0, 0, 0]),
        ("TRAIN", 0, [5, 0, 0, 0], [0, 1, 0, 0]),
        ("RUN", 0, [5, 0, 0, 0], [0, 1, 0, 0]),
        ("TRAIN", 0, [5, 0, 3, 0], [0, 1, 0, 0]),
        ("TRAIN", 1, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("TRAIN", 2, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("TRAIN", 3, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("TRAIN", 4, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("RUN", 4, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("TRAIN", 4, [0, 0, 0, 0], [1, 1, 1, 0]),
        ("TRAIN", 4, [0, 0, 0, 0], [2, 1, 1, 0]),
        ("TRAIN", 4, [0, 0, 0, 0], [3, 1, 1, 0]),
        ("TRAIN", 5, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("DOWN", 5, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("DOWN", 5, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("IDLE", 5, [0, 0, 0, 0], [0, 0, 0, 0]),
        ("TRAIN", 0, [0, 0, 0, 0], [0, 0, 0, 0]),
    ]
    trace = run_training(script)
    for step, (record, wanted) in enumerate(zip(trace, expected)):
        found = (record["state"], record["rate"], record["patterns"], record["ffe"])
        if found != wanted:
            event = script[step] if isinstance(script[step], str) else "0x%04X" % script[step]
            return "event %d (%s): %s, expected %s" % (step, event, found, wanted)
    if trace[14]["irq"] != IRQ_LINK_DOWN or trace[14]["lanes"] != 0:
        return "no LINK_DOWN with lanes off past 3x3"
    return ""


def check_patterns(corrupt):
    lane = 1
    seed = scrambler_seed(lane)
    characters = pattern_characters(lane, 7, 3)
    if corrupt:
        characters[0] ^= 1
    second = seed
    for _ in range(16):
        second = scrambler_step(second)
    expected = [0x10000 | (seed ^ 0x5555), 0x10000 | (second ^ 0x5555)]
    if characters[:2] != expected:
        return "LTP7 on lane 1 starts %s" % [hex(value) for value in characters[:2]]
    if pattern_characters(0, 0, 1) != [GAP] or pattern_characters(0, 4, 1) != [0x3FE00]:
        return "fixed patterns differ"
    return ""


CHECKS = [check_field, check_generator, check_codewords, check_scrambler, check_bch,
          check_packer, check_slots, check_link, check_training, check_patterns]


def self_test(corrupt):
    failed = 0
    for check in CHECKS:
        try:
            problem = check(corrupt)
        except Exception as error:
            problem = "crashed: %r" % error
        name = check.__name__[len("check_"):]
        if problem:
            failed += 1
            print("FAIL %s: %s" % (name, problem))
        else:
            print("PASS %s" % name)

    # With corrupted inputs every check must fail, else it is blind to its own fault.
    if corrupt:
        print("%d of %d checks failed on corrupted inputs" % (failed, len(CHECKS)))
        if failed != len(CHECKS):
            print("FAIL: a check passed a corrupted input")
            return 3
        return 1
    print("%d of %d checks failed" % (failed, len(CHECKS)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--self-test-bad", action="store_true",
                        help="run the self-test on corrupted inputs; exits non-zero")
    arguments = parser.parse_args()
    if arguments.self_test_bad:
        return self_test(True)
    if arguments.self_test:
        return self_test(False)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
