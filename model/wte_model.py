#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# SIZES
CHANNELS = 4
DQ_PER_CHANNEL = 8
DQ_COUNT = CHANNELS * DQ_PER_CHANNEL
UI_PER_CYCLE = 32
BURST_UI = 16
EYES = 2
DELAY_CODES = 32
VREF_CODES = 16
PATTERNS = 64
LATENCY_DEPTH = 64
OFFSETS = 32

CRC_POLY = 0x07  # x^8 + x^2 + x + 1, x^8 implied
SATURATION = 255

LOCK_NONE = 0
LOCK_LOCKED = 1
LOCK_AMBIGUOUS = 2

# Transfers on the sideband are one ck_q cycle apart, four ck_f cycles.
CK_F_PER_TRANSFER = 4


# SETTINGS
@dataclass
class Settings:
    latency: int = 1
    search_cycles: int = 256
    search_threshold: int = 240
    settle: int = 16
    dwell: int = 64
    sweep_range: int = 0x03C3E0B8
    source: int = 0
    prbs_seed: int = 0x1A5
    pat_range: int = 0
    nominal: list = field(default_factory=lambda: [0x00880010] * DQ_COUNT)
    compare_offsets: int = 32

    def nominal_delay(self, dq):
        return self.nominal[dq] & 0x1F

    def nominal_vref(self, dq, eye):
        return (self.nominal[dq] >> (16 + 4 * eye)) & 0xF

    def pattern_range(self):
        first = self.pat_range & 0x3F
        last = (self.pat_range >> 8) & 0x3F
        return first, max(first, last)


def nominal_word(delay, vref0, vref1):
    return (vref1 << 20) | (vref0 << 16) | delay


@dataclass(frozen=True)
class SweepRange:
    dq: tuple
    eye: tuple
    delay: tuple
    vref: tuple


def decode_sweep_range(value):
    def span(first, last):
        # A last code below the first sweeps the first code alone, as PAT_RANGE does.
        return (first, max(first, last))

    return SweepRange(
        dq=span(value & 0x7, (value >> 3) & 0x7),
        eye=span((value >> 6) & 0x1, (value >> 7) & 0x1),
        delay=span((value >> 8) & 0x1F, (value >> 13) & 0x1F),
        vref=span((value >> 18) & 0xF, (value >> 22) & 0xF),
    )


def encode_sweep_range(dq, eye, delay, vref):
    return (dq[0] | (dq[1] << 3) | (eye[0] << 6) | (eye[1] << 7)
            | (delay[0] << 8) | (delay[1] << 13) | (vref[0] << 18) | (vref[1] << 22))


# PRBS-15
def prbs_seed(seed_field, dq):
    return ((seed_field & 0x1FF) << 6) | ((dq & 0x1F) << 1) | 1


class Prbs15:
    # The state holds the next 15 output bits, oldest in bit 14, so the seed is the first 15 bits.
    def __init__(self, seed):
        self.state = seed & 0x7FFF

    def next_bit(self):
        bit = (self.state >> 14) & 1
        new = ((self.state >> 14) ^ (self.state >> 13)) & 1
        self.state = ((self.state << 1) | new) & 0x7FFF
        return bit

    def next_word(self):
        word = 0
        for ui in range(UI_PER_CYCLE):
            word |= self.next_bit() << ui
        return word


# PATTERN BUFFER
class PatternBuffer:
    def __init__(self):
        self.patterns = [0] * PATTERNS
        self.staging = [0] * 8

    def set_pattern(self, index, value):
        self.patterns[index] = value & ((1 << 1024) - 1)

    def dq_word(self, index, dq):
        return (self.patterns[index] >> (32 * dq)) & 0xFFFFFFFF

    # APB window through PAT_INDEX
    def apb_write(self, index, data):
        pattern = (index >> 5) & 0x3F
        sram = (index >> 3) & 0x3
        piece = index & 0x7
        self.staging[piece] = data & 0xFFFFFFFF
        if piece == 7:
            for slice_index, slice_data in enumerate(self.staging):
                word = 8 * sram + slice_index
                mask = 0xFFFFFFFF << (32 * word)
                self.patterns[pattern] = (self.patterns[pattern] & ~mask) | (slice_data << (32 * word))

    def apb_read(self, index):
        return self.dq_word((index >> 5) & 0x3F, index & 0x1F)


def stream_pattern(cycle, first, last):
    return first + cycle % (last - first + 1)


# WRITE STREAM
class WriteStream:
    # One list of 32 DQ words per cycle; bit u of word d is phy_wdata[32d + u].
    def __init__(self, settings, patterns=None):
        self.settings = settings
        self.patterns = patterns if patterns is not None else PatternBuffer()
        self.prbs = [Prbs15(prbs_seed(settings.prbs_seed, dq)) for dq in range(DQ_COUNT)]
        self.cycle = 0

    def next_cycle(self):
        first, last = self.settings.pattern_range()
        pattern = stream_pattern(self.cycle, first, last)
        words = []
        for dq in range(DQ_COUNT):
            prbs_word = self.prbs[dq].next_word()
            if (self.settings.source >> dq) & 1:
                words.append(self.patterns.dq_word(pattern, dq))
            else:
                words.append(prbs_word)
        self.cycle += 1
        return words


def pack_wdata(dq_words):
    value = 0
    for dq, word in enumerate(dq_words):
        value |= word << (32 * dq)
    return value


def unpack_wdata(value):
    return [(value >> (32 * dq)) & 0xFFFFFFFF for dq in range(DQ_COUNT)]


# CRC-8
def crc8(message_bits):
    crc = 0
    for bit in message_bits:
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def burst_bits(dq_words, channel, burst):
    # m[8u + j] is channel DQ j at burst UI u
    bits = []
    for ui in range(BURST_UI):
        for j in range(DQ_PER_CHANNEL):
            bits.append((dq_words[DQ_PER_CHANNEL * channel + j] >> (BURST_UI * burst + ui)) & 1)
    return bits


def burst_crc(dq_words, channel, burst):
    return crc8(burst_bits(dq_words, channel, burst))


def edc_word(dq_words):
    # phy_edc[16c + 8b + k] is bit k of the CRC of burst b of channel c
    value = 0
    for channel in range(CHANNELS):
        for burst in range(2):
            value |= burst_crc(dq_words, channel, burst) << (16 * channel + 8 * burst)
    return value


def channel_edc(word, channel):
    return (word >> (16 * channel)) & 0xFFFF


# RETURN LATENCY
def return_latency(latency, offset):
    return 16 * (latency + 3) + offset


def latency_settings(delay_bits):
    found = []
    for latency in range(1, LATENCY_DEPTH):
        offset = delay_bits - 16 * (latency + 3)
        if 0 <= offset < OFFSETS:
            found.append((latency, offset))
    return found


def returned_word(channel_words, cycle, delay_bits):
    # Bit i of EDC cycle s is expected bit 16s + i - D; bits from before the stream read 0.
    word = 0
    for i in range(16):
        position = 16 * cycle + i - delay_bits
        if 0 <= position < 16 * len(channel_words):
            word |= ((channel_words[position >> 4] >> (position & 15)) & 1) << i
    return word


# LATENCY BUFFER
class LatencyBuffer:
    def __init__(self):
        self.words = [None] * LATENCY_DEPTH
        self.pointer = 0

    def cycle(self, write_word, latency):
        # L = 0 would read the address written in the same cycle.
        if not 1 <= latency < LATENCY_DEPTH:
            raise ValueError("latency %d outside 1 to 63" % latency)
        read_word = self.words[(self.pointer - latency) % LATENCY_DEPTH]
        self.words[self.pointer] = write_word
        self.pointer = (self.pointer + 1) % LATENCY_DEPTH
        return read_word


def expected_windows(edc_words, latency, cycles):
    # Word t is written in cycle t + 2 and read at the write pointer less L one cycle ahead of the
    # compare, so the window seen with EDC cycle s holds words s-L-5, s-L-4 and s-L-3.
    buffer = LatencyBuffer()
    reads = []
    for cycle in range(cycles):
        source = cycle - 2
        write_word = edc_words[source] if 0 <= source < len(edc_words) else None
        reads.append(buffer.cycle(write_word, latency))

    windows = []
    for received in range(cycles):
        words = [reads[received - age] if received - age >= 0 else None for age in (3, 2, 1)]
        windows.append(words)
    return windows


def channel_window(words, channel):
    if any(word is None for word in words):
        return None
    oldest, middle, newest = (channel_edc(word, channel) for word in words)
    return oldest | (middle << 16) | (newest << 32)


def offset_word(window, offset):
    return (window >> (32 - offset)) & 0xFFFF


# WINDOW COMPARE AND LOCK
def lock_rule(counts, threshold):
    hits = [offset for offset, count in enumerate(counts) if count >= threshold]
    if len(hits) == 1:
        return LOCK_LOCKED, hits[0]
    if hits:
        return LOCK_AMBIGUOUS, 0
    return LOCK_NONE, 0


def burst_fails(expected, received):
    return [((expected ^ received) >> (8 * burst)) & 0xFF != 0 for burst in range(2)]


@dataclass
class SearchResult:
    latency: int
    counts: list
    states: list
    offsets: list


def nominal_load_cycles(settings):
    return 2 * DQ_PER_CHANNEL * CK_F_PER_TRANSFER + settings.settle


def run_search(settings, delays, patterns=None, first_cycle=None, received=None):
    # delays[c] is channel c's return latency D in bit times, or None for a channel that returns
    # nothing. received(c, s, word) may replace the returned word to model a lossy channel.
    latency = settings.latency
    if first_cycle is None:
        first_cycle = nominal_load_cycles(settings)
    passes = 1 if settings.compare_offsets == OFFSETS else 2
    width = settings.compare_offsets
    start = first_cycle + latency + 8
    end = start + passes * settings.search_cycles

    stream = WriteStream(settings, patterns)
    edc_words = [edc_word(stream.next_cycle()) for _ in range(end)]
    channel_words = [[channel_edc(word, c) for word in edc_words] for c in range(CHANNELS)]
    windows = expected_windows(edc_words, latency, end)

    counts = [[0] * OFFSETS for _ in range(CHANNELS)]
    for pass_index in range(passes):
        offsets = range(pass_index * width, min((pass_index + 1) * width, OFFSETS))
        first = start + pass_index * settings.search_cycles
        for cycle in range(first, first + settings.search_cycles):
            for c in range(CHANNELS):
                word = 0
                if delays[c] is not None:
                    word = returned_word(channel_words[c], cycle, delays[c])
                if received is not None:
                    word = received(c, cycle, word)
                window = channel_window(windows[cycle], c)
                for offset in offsets:
                    if offset_word(window, offset) == word:
                        counts[c][offset] += 1

    states = []
    offsets = []
    for c in range(CHANNELS):
        state, offset = lock_rule(counts[c], settings.search_threshold)
        states.append(state)
        offsets.append(offset)
    return SearchResult(latency, counts, states, offsets)


def sweep_refusal(settings, search):
    if search is None or any(state != LOCK_LOCKED for state in search.states):
        return "channel not locked"
    if search.latency != settings.latency:
        return "LATENCY differs from the search"
    if settings.settle + settings.dwell < 16:
        return "SETTLE + DWELL under 16"
    return None


# SWEEP
@dataclass(frozen=True)
class Transfer:
    dq: int
    eye: int
    delay: int
    vref: int


@dataclass(frozen=True)
class Slot:
    kind: str  # nominal, point or restore
    transfers: tuple  # one Transfer per channel
    point: tuple = None  # (dq, eye, vref, delay) of a point slot

    def ports(self):
        sb_dq = sb_eye = sb_delay = sb_vref = 0
        for c, transfer in enumerate(self.transfers):
            sb_dq |= transfer.dq << (3 * c)
            sb_eye |= transfer.eye << c
            sb_delay |= transfer.delay << (5 * c)
            sb_vref |= transfer.vref << (4 * c)
        return {"sb_valid": 0xF, "sb_dq": sb_dq, "sb_eye": sb_eye,
                "sb_delay": sb_delay, "sb_vref": sb_vref}


def sweep_points(settings):
    ranges = decode_sweep_range(settings.sweep_range)
    points = []
    for dq in range(ranges.dq[0], ranges.dq[1] + 1):
        for eye in range(ranges.eye[0], ranges.eye[1] + 1):
            for vref in range(ranges.vref[0], ranges.vref[1] + 1):
                for delay in range(ranges.delay[0], ranges.delay[1] + 1):
                    points.append((dq, eye, vref, delay))
    return points


def restore_slot(settings, dq, eye, kind="restore"):
    transfers = []
    for c in range(CHANNELS):
        device_dq = DQ_PER_CHANNEL * c + dq
        transfers.append(Transfer(dq, eye, settings.nominal_delay(device_dq),
                                  settings.nominal_vref(device_dq, eye)))
    return Slot(kind, tuple(transfers))


def nominal_load(settings):
    return [restore_slot(settings, dq, eye, "nominal")
            for dq in range(DQ_PER_CHANNEL) for eye in range(EYES)]


def sweep_slots(settings, stop_after=None):
    # stop_after=n ends the sweep as STOP does during point n: that point is measured, then the
    # pair is restored.
    points = sweep_points(settings)
    if stop_after is not None:
        points = points[:stop_after + 1]

    slots = nominal_load(settings)
    pair = None
    for point in points:
        dq, eye, vref, delay = point
        if pair is not None and pair != (dq, eye):
            slots.append(restore_slot(settings, *pair))
        slots.append(Slot("point", tuple(Transfer(dq, eye, delay, vref) for _ in range(CHANNELS)), point))
        pair = (dq, eye)
    if pair is not None:
        slots.append(restore_slot(settings, *pair))
    return slots


# PHY CODES
class PhyCodes:
    def __init__(self):
        self.delay = [None] * DQ_COUNT
        self.vref = [[None] * EYES for _ in range(DQ_COUNT)]

    def apply(self, slot):
        for c, transfer in enumerate(slot.transfers):
            device_dq = DQ_PER_CHANNEL * c + transfer.dq
            self.delay[device_dq] = transfer.delay
            self.vref[device_dq][transfer.eye] = transfer.vref

    def nominal(self, settings):
        return all(self.delay[dq] == settings.nominal_delay(dq)
                   and all(self.vref[dq][eye] == settings.nominal_vref(dq, eye) for eye in range(EYES))
                   for dq in range(DQ_COUNT))


class EyeDevice:
    # Every burst of a channel fails while any of its DQ sits outside the eye around the centre
    # codes; with both margins 0 it fails on any code off the centre.
    def __init__(self, centre, delay_margin=0, vref_margin=0):
        self.centre = centre
        self.delay_margin = delay_margin
        self.vref_margin = vref_margin

    def fails(self, channel, codes, dwell):
        for j in range(DQ_PER_CHANNEL):
            dq = DQ_PER_CHANNEL * channel + j
            delay = codes.delay[dq]
            if delay is None or abs(delay - self.centre.nominal_delay(dq)) > self.delay_margin:
                return 2 * dwell
            for eye in range(EYES):
                vref = codes.vref[dq][eye]
                if vref is None or abs(vref - self.centre.nominal_vref(dq, eye)) > self.vref_margin:
                    return 2 * dwell
        return 0


# EYE MAP
def map_address(dq, delay):
    return (dq << 5) | delay


class EyeMap:
    def __init__(self):
        self.clear()

    def clear(self):
        self.bytes = [[[0] * VREF_CODES for _ in range(256)] for _ in range(2 * CHANNELS)]

    def add(self, channel, eye, dq, delay, vref, count):
        lane = self.bytes[2 * channel + eye][map_address(dq, delay)]
        lane[vref] = min(SATURATION, lane[vref] + count)

    def byte(self, channel, eye, dq, delay, vref):
        return self.bytes[2 * channel + eye][map_address(dq, delay)][vref]

    def word(self, sram, address):
        return sum(value << (8 * vref) for vref, value in enumerate(self.bytes[sram][address]))

    def map_data(self, map_index):
        sram = (map_index >> 10) & 0x7
        address = (map_index >> 2) & 0xFF
        piece = map_index & 0x3
        return (self.word(sram, address) >> (32 * piece)) & 0xFFFFFFFF


def run_sweep(settings, device, eye_map, stop_after=None):
    slots = sweep_slots(settings, stop_after)
    codes = PhyCodes()
    for slot in slots:
        codes.apply(slot)
        if slot.kind == "point":
            dq, eye, vref, delay = slot.point
            for c in range(CHANNELS):
                eye_map.add(c, eye, dq, delay, vref, device.fails(c, codes, settings.dwell))
    return slots, codes


# COMMAND LINE
def parse_span(text, limit):
    first, _, last = text.partition(":")
    first = int(first, 0)
    last = int(last, 0) if last else first
    if not (0 <= first < limit and 0 <= last < limit):
        raise argparse.ArgumentTypeError("%s outside 0 to %d" % (text, limit - 1))
    return first, last


def parse_nominal(text):
    dq, _, codes = text.partition("=")
    delay, vref0, vref1 = (int(value, 0) for value in codes.split(","))
    return int(dq, 0), nominal_word(delay, vref0, vref1)


def print_sweep(settings, slots, eye_map, out):
    ranges = decode_sweep_range(settings.sweep_range)
    print("SWEEP_RANGE 0x%08X SETTLE %d DWELL %d" % (settings.sweep_range, settings.settle, settings.dwell), file=out)
    print("", file=out)

    print("slot kind     sb_dq  sb_eye sb_delay sb_vref  channel 0..3 as dq/eye/delay/vref", file=out)
    for index, slot in enumerate(slots):
        ports = slot.ports()
        fields = " ".join("%d/%d/%d/%d" % (t.dq, t.eye, t.delay, t.vref) for t in slot.transfers)
        print("%4d %-8s 0x%03X  0x%X    0x%05X  0x%04X   %s"
              % (index, slot.kind, ports["sb_dq"], ports["sb_eye"], ports["sb_delay"], ports["sb_vref"], fields),
              file=out)
    print("", file=out)

    vrefs = range(ranges.vref[0], ranges.vref[1] + 1)
    for c in range(CHANNELS):
        for eye in range(ranges.eye[0], ranges.eye[1] + 1):
            for dq in range(ranges.dq[0], ranges.dq[1] + 1):
                print("channel %d eye %d dq %d (SRAM %d), rows delay, columns Vref %d to %d"
                      % (c, eye, dq, 2 * c + eye, vrefs[0], vrefs[-1]), file=out)
                for delay in range(ranges.delay[0], ranges.delay[1] + 1):
                    values = " ".join("%3d" % eye_map.byte(c, eye, dq, delay, vref) for vref in vrefs)
                    print("  %2d  %s" % (delay, values), file=out)
    print("", file=out)

    print("MAP_INDEX MAP_DATA (nonzero only)", file=out)
    for sram in range(2 * CHANNELS):
        for address in range(256):
            for piece in range(4):
                index = (sram << 10) | (address << 2) | piece
                data = eye_map.map_data(index)
                if data:
                    print("0x%04X    0x%08X" % (index, data), file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected sideband transfers and eye map of a sweep.")
    parser.add_argument("--dq", type=lambda text: parse_span(text, DQ_PER_CHANNEL), default=(0, 1),
                        metavar="FIRST[:LAST]", help="channel DQ")
    parser.add_argument("--eye", type=lambda text: parse_span(text, EYES), default=(0, 1), metavar="FIRST[:LAST]")
    parser.add_argument("--delay", type=lambda text: parse_span(text, DELAY_CODES), default=(14, 18),
                        metavar="FIRST[:LAST]")
    parser.add_argument("--vref", type=lambda text: parse_span(text, VREF_CODES), default=(7, 9),
                        metavar="FIRST[:LAST]")
    parser.add_argument("--settle", type=int, default=16)
    parser.add_argument("--dwell", type=int, default=64)
    parser.add_argument("--nominal", type=parse_nominal, action="append", default=[],
                        metavar="DQ=DELAY,VREF0,VREF1", help="device DQ 0 to 31; others keep the reset value")
    parser.add_argument("--delay-margin", type=int, default=1, help="passing codes either side of nominal delay")
    parser.add_argument("--vref-margin", type=int, default=0, help="passing codes either side of nominal Vref")
    parser.add_argument("--stop-after", type=int, help="STOP during this point (0 is the first)")
    parser.add_argument("--sweeps", type=int, default=1, help="sweeps added into one map without CLEAR_MAP")
    args = parser.parse_args(argv)

    settings = Settings(settle=args.settle, dwell=args.dwell,
                        sweep_range=encode_sweep_range(args.dq, args.eye, args.delay, args.vref))
    for dq, word in args.nominal:
        settings.nominal[dq] = word

    device = EyeDevice(settings, args.delay_margin, args.vref_margin)
    eye_map = EyeMap()
    for _ in range(args.sweeps):
        slots, _ = run_sweep(settings, device, eye_map, args.stop_after)
    print_sweep(settings, slots, eye_map, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
