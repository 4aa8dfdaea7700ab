#!/usr/bin/env python3
# Generates tests/cases/ from the link, channel and expected-result models

import argparse
import os
import random
import sys
import zlib

import numpy as np

import channel
import expected
import link

COMMAND = "python3 model/make_cases.py"

# Receiver settings
# The DSP receiver is tuned here and nowhere else. A slicer level of None
# takes four times the equalized main cursor, which is z for a lone symbol.
RECEIVER = {
    "1000BASE-T1": {"main_tap": 1, "adapt": 0, "kp": 3, "ki": 11, "slicer_level": None},
    "100BASE-T1": {"main_tap": 0, "adapt": 0, "kp": 0, "ki": 6, "slicer_level": None},
}
Y_PER_LSB = 4
COEFFICIENT_ONE = 1 << 14
TAP_ONE = 1 << 13
TAPS_WRITTEN = 8
INTERPOLATOR_PHASES = 256
LOCK_RUN = 64
LOCK_ERRORS = 16

# Channel
PULSE = {
    "1000BASE-T1": {"tx_sigma": 0.35, "cable_tau": 0.2, "tail": 0.08, "tail_tau": 2.0},
    "100BASE-T1": {"tx_sigma": 3.9, "cable_tau": 2.25, "tail": 0.08, "tail_tau": 22.5},
}
JITTER_PS = 2.0
NOISE_LSB = 0.5

# Channel register offsets
CTRL = 0x000
NCO_STEP = 0x008
LOOP_GAIN = 0x00C
SLICER_LEVEL = 0x010
LOCK_CFG = 0x014
RECORD_CFG = 0x018
COND_ENABLE = 0x01C
TAP_BASE = 0x040
COEFFICIENT_BASE = 0x1000
PATTERN_BASE = 0x2000

# Frame content
ADDRESS_TRIGGER = bytes.fromhex("02005e100001")
ADDRESS_OTHER = bytes.fromhex("02005e100002")
ADDRESS_BROADCAST = bytes.fromhex("ffffffffffff")
ETHERTYPE_TEST = 0x88B5
TAG_OFFSET = 14
TAG_MATCH = 0xA5
TAIL_BYTES = {62: 0x5A, 63: 0xC3}
CHECK_OFFSET = 48
CHECK_VALUE = 0x77


def conditions():
    """Condition 4 (broadcast) is left disabled in every case, and 5 to 15 never match."""
    table = [
        expected.Condition({i: (b, 0xFF) for i, b in enumerate(ADDRESS_TRIGGER)}),
        expected.Condition({12: (ETHERTYPE_TEST >> 8, 0xFF), 13: (ETHERTYPE_TEST & 0xFF, 0xFF),
                            TAG_OFFSET: (TAG_MATCH & 0xF0, 0xF0)}),
        expected.Condition({offset: (value, 0xFF) for offset, value in TAIL_BYTES.items()}),
        expected.Condition({0: (0x02, 0xFF), CHECK_OFFSET: (CHECK_VALUE, 0xFF)}),
        expected.Condition({i: (0xFF, 0xFF) for i in range(6)}),
    ]
    for k in range(5, expected.CONDITIONS):
        address = bytes.fromhex("02005e1001") + bytes([k])
        table.append(expected.Condition({i: (b, 0xFF) for i, b in enumerate(address)}))
    return table


COND_ENABLE_VALUE = 0xFFEF
INTENDED_MATCHES = {"address": 0x1, "tag": 0x2, "tail": 0x4, "both": 0x3, "broadcast": 0x10}


def make_frame(rng, length, kind, source):
    bad_fcs = kind.endswith("_bad_fcs")
    kind = kind.replace("_bad_fcs", "")
    destination = {"address": ADDRESS_TRIGGER, "both": ADDRESS_TRIGGER,
                   "broadcast": ADDRESS_BROADCAST}.get(kind, ADDRESS_OTHER)
    payload = bytearray(rng.randrange(256) for _ in range(length - 18))

    # keep random bytes off the compared values unless the kind asks for them
    def put(offset, value):
        if 14 <= offset < length - 4:
            payload[offset - 14] = value

    put(TAG_OFFSET, TAG_MATCH if kind in ("tag", "both") else rng.randrange(0x10, 0xA0))
    put(CHECK_OFFSET, 0x00)
    for offset, value in TAIL_BYTES.items():
        put(offset, value if kind == "tail" else 0x00)
    frame = bytearray(link.ethernet_frame(destination, source, ETHERTYPE_TEST, payload))
    wanted = INTENDED_MATCHES.get(kind, 0)
    if expected.match_mask(frame, conditions()) & wanted != wanted:
        raise ValueError("a %d-byte frame cannot carry the %s pattern" % (length, kind))
    if bad_fcs:
        frame[-1] ^= 0x40
    return bytes(frame)


# Cases
# Each plan entry is (length, kind). Gaps are idle blocks at 1000BASE-T1
# and idle groups at 100BASE-T1.
CASES = {
    "w750p_ch0": {
        "rate": "1000BASE-T1", "baud": 750.0, "ppm": 100.0, "polynomial": "master",
        "seed": 7501, "cycles": 69632, "lead_in_cycles": 28000, "trail_cycles": 3000, "gap": (2, 6),
        "pre": 1, "post": 1,
        "plan": [(200, "plain"), (64, "address"), (1518, "tag"), (300, "plain"), (128, "tail"),
                 (90, "broadcast"), (512, "address_bad_fcs"), (177, "plain"), (64, "both"),
                 (400, "plain"), (150, "tag"), (64, "plain"), (256, "address"), (100, "plain")],
    },
    "w750p_ch1": {
        "rate": "1000BASE-T1", "baud": 750.0, "ppm": 100.0, "polynomial": "slave",
        "seed": 7502, "cycles": 69632, "lead_in_cycles": 28000, "trail_cycles": 3000, "gap": (2, 6),
        "pre": 1, "post": 1,
        "plan": [(80, "plain"), (333, "tag"), (64, "address"), (700, "plain"), (65, "plain"),
                 (1000, "address"), (96, "broadcast"), (128, "plain"), (68, "tail"),
                 (71, "tag_bad_fcs"), (250, "both"), (64, "plain"), (300, "plain")],
    },
    "w750m": {
        "rate": "1000BASE-T1", "baud": 750.0, "ppm": -100.0, "polynomial": "master",
        "seed": 7503, "lead_in_cycles": 28000, "trail_cycles": 3000, "gap": (2, 8),
        "pre": 2, "post": 2,
        "plan": [(64, "plain"), (128, "plain"), (512, "address"), (68, "tail"), (200, "plain"),
                 (1518, "plain"), (64, "both"), (99, "plain"), (128, "tag"), (256, "plain"),
                 (64, "plain"), (300, "plain")],
    },
    "w960": {
        "rate": "1000BASE-T1", "baud": 960.0, "ppm": 0.0, "polynomial": "slave",
        "seed": 9601, "lead_in_cycles": 30000, "trail_cycles": 3000, "gap": (2, 5),
        "pre": 3, "post": 0,
        "plan": [(64, "plain"), (1518, "plain"), (128, "plain"), (256, "plain"), (64, "address"),
                 (500, "plain"), (64, "tag"), (64, "plain"), (90, "address"), (1000, "plain"),
                 (64, "plain")],
    },
    "t1_100": {
        "rate": "100BASE-T1", "baud": 200.0 / 3.0, "ppm": 0.0, "polynomial": "master",
        "seed": 1001, "lead_in_cycles": 24000, "trail_cycles": 2000, "gap": (16, 40),
        "pre": 0, "post": 1,
        "plan": [(64, "plain"), (72, "address"), (64, "tag"), (66, "plain"), (70, "tail"),
                 (64, "plain"), (65, "plain")],
    },
    "lengths": {
        "rate": "1000BASE-T1", "baud": 750.0, "ppm": 0.0, "polynomial": "master",
        "seed": 7504, "lead_in_cycles": 28000, "trail_cycles": 4000, "gap": (2, 4),
        "pre": 1, "post": 0,
        "plan": [(64, "plain"), (65, "plain"), (66, "address"), (67, "plain"), (68, "plain"),
                 (69, "tag"), (70, "plain"), (71, "plain"), (72, "address_bad_fcs"), (73, "plain"),
                 (74, "plain"), (75, "tail"), (76, "plain"), (77, "plain"), (78, "address"),
                 (79, "plain"), (20, "plain"), (300, "plain"), (37, "broadcast"), (200, "plain"),
                 (60, "plain"), (50, "broadcast"), (1518, "address")],
    },
    # A record held back until five long frames have put 1065 history words
    # behind its following frame. That frame has 125 record data words in
    # overwrite_cut and 120 in overwrite_whole, where the held record ends
    # exactly at its last data word.
    "overwrite_cut": {
        "rate": "1000BASE-T1", "baud": 750.0, "ppm": 0.0, "polynomial": "master",
        "seed": 7505, "lead_in_cycles": 20000, "trail_cycles": 3000, "gap": (2, 3),
        "pre": 0, "post": 1,
        "plan": [(100, "address"), (2000, "plain")] + [(1700, "plain")] * 5,
    },
    "overwrite_whole": {
        "rate": "1000BASE-T1", "baud": 750.0, "ppm": 0.0, "polynomial": "slave",
        "seed": 7506, "lead_in_cycles": 20000, "trail_cycles": 3000, "gap": (2, 3),
        "pre": 0, "post": 1,
        "plan": [(100, "address"), (1909, "plain")] + [(1700, "plain")] * 5,
    },
}


def coefficient_table():
    table = []
    for phase in range(INTERPOLATOR_PHASES):
        taps = np.round(channel.lagrange_taps(phase / INTERPOLATOR_PHASES) * COEFFICIENT_ONE)
        taps = taps.astype(np.int64)
        # unity gain at every phase, so the largest tap takes the rounding
        taps[np.argmax(np.abs(taps))] += COEFFICIENT_ONE - taps.sum()
        table.append([int(t) & 0xFFFF for t in taps])
    return table


def ffe_taps(pulse, main_tap):
    """Least-squares taps with the main tap at 1.0, and the equalized main cursor.

    Without a precursor tap, the first post-cursor tap stays at zero, because
    cancelling h(+1) alone would move the Mueller-Muller lock point.
    """
    rows = 40
    centre = 10
    free = [k for k in range(TAPS_WRITTEN) if k != main_tap and not (main_tap == 0 and k == 1)]
    response = np.array([[pulse(pulse.lock_point + n - centre + main_tap - k) for k in range(TAPS_WRITTEN)]
                         for n in range(rows)])
    target = -response[:, main_tap]
    target[centre] += response[centre, main_tap]
    solution, *_ = np.linalg.lstsq(response[:, free], target, rcond=None)
    weights = np.zeros(TAPS_WRITTEN)
    weights[main_tap] = 1.0
    weights[free] = solution
    taps = [int(round(w * TAP_ONE)) for w in weights]
    return taps, float(response[centre] @ weights)


def nco_step(baud):
    return int(round(channel.SAMPLE_RATE_GHZ * 1000.0 / baud * 65536))


def setup_writes(case, taps, slicer_level, condition_table):
    receiver = RECEIVER[case["rate"]]
    rate_bit = 1 if case["rate"] == "1000BASE-T1" else 0
    ctrl = (rate_bit << 2) | (receiver["main_tap"] << 3) | (receiver["adapt"] << 4)
    writes = [
        (CTRL, ctrl),
        (NCO_STEP, nco_step(case["baud"])),
        (LOOP_GAIN, receiver["kp"] | (receiver["ki"] << 8)),
        (SLICER_LEVEL, slicer_level),
        (LOCK_CFG, LOCK_RUN | (LOCK_ERRORS << 8)),
        (RECORD_CFG, case["pre"] | (case["post"] << 4)),
    ]
    for k, tap in enumerate(taps):
        writes.append((TAP_BASE + 4 * k, tap & 0xFFFF))
    for phase, taps in enumerate(coefficient_table()):
        writes.append((COEFFICIENT_BASE + 8 * phase, taps[0] | (taps[1] << 16)))
        writes.append((COEFFICIENT_BASE + 8 * phase + 4, taps[2] | (taps[3] << 16)))
    for offset, entry in enumerate(expected.pattern_table(condition_table)):
        for word in range(8):
            writes.append((PATTERN_BASE + 32 * offset + 4 * word, (entry >> (32 * word)) & 0xFFFFFFFF))
    writes.append((COND_ENABLE, COND_ENABLE_VALUE))
    return writes, ctrl


def idle_units(rate, symbols):
    """Idle blocks (1000BASE-T1) or groups (100BASE-T1) that last about this many symbols."""
    if rate == "1000BASE-T1":
        block_share = link.BLOCKS_PER_FRAME * link.BLOCK_BITS / link.RS_FRAME_BITS
        return int(symbols * 1.5 * block_share / link.BLOCK_BITS) + 1
    return int(symbols / 2) + 1


def build_link(case, rng, period):
    source = bytes([0x02, 0x00, 0x5E, 0x20, 0x00, case["seed"] & 0xFF])
    frames = [make_frame(rng, length, kind, source) for length, kind in case["plan"]]
    symbols_per_cycle = channel.SAMPLES_PER_WORD / period

    # start somewhere inside an RS frame and, half the time, inside a pair
    trim = rng.randrange(0, 2 * link.RS_FRAME_BITS // 3 if case["rate"] == "1000BASE-T1" else 64)
    lead_symbols = case["lead_in_cycles"] * symbols_per_cycle + trim
    # idle well past the last line, which is cut at the case's cycle count
    trail_symbols = (case["trail_cycles"] + 8000) * symbols_per_cycle

    low, high = case["gap"]
    lead = idle_units(case["rate"], lead_symbols)
    gaps = [lead] + [rng.randint(low, high) for _ in frames[1:]]
    trail = idle_units(case["rate"], trail_symbols)
    seed = rng.randrange(1, 1 << link.SCRAMBLER_LENGTH)
    if case["rate"] == "1000BASE-T1":
        stream = link.transmit_1000(frames, gaps, trail, case["polynomial"], seed)
    else:
        stream = link.transmit_100(frames, gaps, trail, case["polynomial"], seed)

    return stream.trimmed(trim), frames


def round_trip(stream, samples, line):
    """Ideal sampler at the true times, slicer, descrambler and decoder."""
    times = line.true_time(np.arange(len(stream.symbols)))
    inside = np.flatnonzero((times >= 2) & (times < len(samples) - 3))
    values = channel.ideal_sampler(samples, times[inside])
    level = line.main_cursor
    decided = np.where(values > level / 2, 1, np.where(values < -level / 2, -1, 0))
    symbol_errors = int(np.sum(decided != stream.symbols[inside]))
    margin = float(np.min(np.abs(np.abs(values) - level / 2)) / level)

    # pair alignment is known from the stream's own record
    first = inside[0]
    if stream.pair_offset(first):
        decided = decided[1:]
    frames, bad_codewords = link.receive(decided, stream.rate, stream.polynomial)
    return symbol_errors, margin, frames, bad_codewords


def hex_lines(words, digits):
    return ["%0*x" % (digits, w) for w in words]


def write_file(path, lines, comment="//"):
    with open(path, "w") as handle:
        handle.write("%s generated by %s, do not edit\n" % (comment, COMMAND))
        for text in lines:
            handle.write(text + "\n")


def check_record_spacing(records, stream, line):
    """A trigger must not end while the previous record can still be writing.

    We allow eight cycles per record word and 300 cycles more after the
    previous record's last frame.
    """
    previous_end = None
    for record in records:
        trigger_end = line.true_time(stream.last_symbol(record.trigger.index)) / 8
        if previous_end is not None and trigger_end < previous_end:
            raise ValueError("trigger of frame %d comes too soon after the previous record"
                             % record.trigger.index)
        last = record.frames[-1]
        words = len(expected.record_words(record, COND_ENABLE_VALUE))
        previous_end = line.true_time(stream.last_symbol(last.index)) / 8 + 8 * words + 300


def make_case(name, case, root):
    rng = random.Random(case["seed"])
    pulse = channel.Pulse(1000.0 / case["baud"], **PULSE[case["rate"]])
    line = channel.Channel(pulse, case["baud"], case["ppm"], 0.0, JITTER_PS, NOISE_LSB, case["seed"])
    stream, frames = build_link(case, rng, line.period)

    # symbols launched before sample 0 so the waveform is settled from the start
    line.first_launch = -(channel.PULSE_SPAN + rng.random()) * line.period
    last_frame_time = line.true_time(stream.last_symbol(len(frames) - 1))
    cycles = int(last_frame_time / channel.SAMPLES_PER_WORD) + case["trail_cycles"]
    if cycles > case.get("cycles", cycles):
        raise ValueError("%s needs %d cycles" % (name, cycles))
    cycles = case.get("cycles", cycles)
    samples = line.samples(stream.symbols, cycles)

    stamps = [int(round(256 * line.true_time(stream.first_symbol(i)))) for i in range(len(frames))]
    condition_table = conditions()
    results, records = expected.evaluate(frames, stamps, condition_table, COND_ENABLE_VALUE,
                                         case["pre"], case["post"])
    check_record_spacing(records, stream, line)

    # model self-check
    symbol_errors, margin, received, bad_codewords = round_trip(stream, samples, line)
    # the FCS is also checked against zlib, which shares the CRC-32 of IEEE 802.3
    intended = [not kind.endswith("_bad_fcs") for _, kind in case["plan"]]
    residues = all(r.fcs_good == good and (zlib.crc32(f[:-4]).to_bytes(4, "little") == f[-4:]) == good
                   for f, r, good in zip(frames, results, intended))
    if symbol_errors or received != frames or bad_codewords or not residues:
        raise RuntimeError("%s: round trip failed (%d symbol errors, %d of %d frames, %d bad codewords, FCS %s)"
                           % (name, symbol_errors, sum(a == b for a, b in zip(received, frames)),
                              len(frames), bad_codewords, "right" if residues else "wrong"))

    receiver = RECEIVER[case["rate"]]
    taps, equalized_cursor = ffe_taps(pulse, receiver["main_tap"])
    slicer_level = receiver["slicer_level"] or int(round(Y_PER_LSB * line.amplitude * equalized_cursor))
    writes, ctrl = setup_writes(case, taps, slicer_level, condition_table)

    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    write_file(os.path.join(directory, "adc.hex"), hex_lines(channel.adc_words(samples), 16))
    write_file(os.path.join(directory, "setup.hex"),
               hex_lines([(offset << 32) | data for offset, data in writes], 12))

    frame_lines = []
    for result in results:
        flags = (result.fcs_good << 0) | (result.triggered << 1) | (result.missed << 2)
        frame_lines.append((result.index << 112) | (len(result.data) << 96) | (result.mask << 80)
                           | (flags << 72) | result.stamp)
        frame_lines += expected.data_words(result.data)
    write_file(os.path.join(directory, "frames.hex"), hex_lines(frame_lines, 32))

    trigger_lines = [(r.trigger.index << 112) | ((r.trigger.mask & COND_ENABLE_VALUE) << 96)
                     | (r.number << 88) | r.trigger.stamp for r in records]
    write_file(os.path.join(directory, "triggers.hex"), hex_lines(trigger_lines, 32))

    record_lines = [w for r in records for w in expected.record_words(r, COND_ENABLE_VALUE)]
    write_file(os.path.join(directory, "records.hex"), hex_lines(record_lines, 32))

    times = line.true_time(np.arange(len(stream.symbols)))
    symbol_count = int(np.sum((times >= 0) & (times < cycles * channel.SAMPLES_PER_WORD)))
    first_frame_cycle = int(line.true_time(stream.first_symbol(0) - 8) // channel.SAMPLES_PER_WORD)
    figures = [
        ("rate", case["rate"]),
        ("symbol_rate_mbd", "%.6f" % (case["baud"] * (1 + case["ppm"] * 1e-6))),
        ("ppm", "%+.0f" % case["ppm"]),
        ("symbols_per_cycle", "%.6f" % (channel.SAMPLES_PER_WORD / line.period)),
        ("cycles", cycles),
        ("first_frame_cycle", first_frame_cycle),
        ("symbol_count", symbol_count),
        ("ctrl", "0x%02x" % ctrl),
        ("nco_step", "0x%06x" % nco_step(case["baud"])),
        ("slicer_level", slicer_level),
        ("main_cursor_lsb", "%.1f" % line.main_cursor),
        ("polynomial", case["polynomial"]),
        ("pre_frames", case["pre"]),
        ("post_frames", case["post"]),
        ("cond_enable", "0x%04x" % COND_ENABLE_VALUE),
        ("frame_count", len(results)),
        ("fcs_error_count", sum(not r.fcs_good for r in results)),
        ("trigger_count", len(records)),
        ("trigger_missed", sum(r.missed for r in results)),
        ("record_words", len(record_lines)),
        ("setup_writes", len(writes)),
    ]
    write_file(os.path.join(directory, "case.txt"), ["%s = %s" % item for item in figures], "#")

    print("%-10s %6d cycles %6d symbols %2d frames %d triggers %d missed, round trip: "
          "0 symbol errors, %d/%d frames, eye margin %.3f"
          % (name, cycles, symbol_count, len(frames), len(records),
             sum(r.missed for r in results), len(received), len(frames), margin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        make_case(name, CASES[name], arguments.out)


if __name__ == "__main__":
    sys.exit(main())
