#!/usr/bin/env python3
# Long run of the receiver model with a phase-detector bias and LMS on
#
# With --pre-adapt the precursor tap adapts. By default it is bounded as in
# the RTL since RF1 (the aligned block of 64 values that holds its written
# value); --pre-limit none gives release 1.2 and --pre-limit window a stored
# window, both for comparison. The exit status is 1 when a stamp leaves the
# tolerance, a decision is wrong or a symbol slips, and 0 otherwise.

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import channel as analog  # noqa: E402
import link  # noqa: E402
import receiver  # noqa: E402

COMMAND = "python3 model/long_run.py"

# 1000BASE-T1 at 750 MBd + 100 ppm, the channel of receiver.py's 750p100 case
BAUD_MHZ = 750.0
PPM = 100.0
MAIN_TAP = 1
TAP_COUNT = 8  # FFE_TAPS in rtl/trg_pkg.sv
LAUNCH = 37.3
JITTER_PS = 3.0
NOISE_LSB = 0.6

# Stamp tolerance at 1000BASE-T1, in 1/256 sample (specification, time base and stamps)
STAMP_TOLERANCE = 128
STAMP_UNIT = 256

SETTLE_SYMBOLS = 2000
WINDOW_SYMBOLS = 100000
CHUNK_WORDS = 65536

# Bias on pe, in its LSB (z units). In lock pe is the slicer error crossed
# with the decisions, about 3.5 LSB rms here, and its mean moves by about one
# LSB per 9 units of phase. So 3 LSB shifts the lock point by about 28 units,
# a fifth of the tolerance, and a failure has to come from a walk.
BIAS_DEFAULT = 3


class BiasedReceiver(receiver.Receiver):
    """receiver.Receiver with a constant added to the Mueller-Muller output.

    With post_cursor_adapt the first post-cursor tap also adapts, which the
    design forbids.
    """

    def __init__(self, taps, bias=0, post_cursor_adapt=False, **settings):
        super().__init__(taps, **settings)
        self.bias = bias
        self.post_cursor_adapt = post_cursor_adapt

    def adaptable(self, k):
        if self.post_cursor_adapt and k == self.main_tap + 1:
            return self.adapt
        return super().adaptable(k)

    def clock(self, adc_word, cycle_count):
        loading = self.valid7
        out = super().clock(adc_word, cycle_count)
        if loading:
            # pe loaded at this edge, 14 bits signed
            self.pe8 = receiver.saturate(self.pe8 + self.bias, 14)
        return out


def long_symbols(count, seed):
    """Scrambled 1000BASE-T1 symbols with frames of random length, at least count of them."""
    rng = np.random.default_rng(seed)
    frames = []
    symbols = np.zeros(0)
    while len(symbols) < count:
        for _ in range(8):
            size = int(rng.integers(46, 1501))
            frames.append(link.ethernet_frame(rng.integers(0, 256, 6), rng.integers(0, 256, 6),
                                              0x0800, rng.integers(0, 256, size)))
        stream = link.transmit_1000(frames, [3] * len(frames), 40)
        symbols = np.asarray(stream.symbols, dtype=float)
    return symbols[:count]


def make_line(count, seed):
    period_ns = 1000.0 / BAUD_MHZ
    pulse = analog.Pulse(period_ns, 0.12, 0.25, 0.10, 3.0)
    line = analog.Channel(pulse, BAUD_MHZ, PPM, LAUNCH, JITTER_PS, NOISE_LSB, seed)
    symbols = long_symbols(count, seed)
    word_count = int((LAUNCH + count * line.period) / analog.SAMPLES_PER_WORD) - 4
    samples = line.samples(symbols, word_count).reshape(-1, analog.SAMPLES_PER_WORD)
    return line, pulse, symbols, samples


def run(count, bias, post_cursor_adapt, pre_adapt, seed, pre_limit="block", window=64,
        written=None, block_bits=receiver.PRE_BLOCK_BITS, block_origin=0):
    line, pulse, symbols, samples = make_line(count, seed)
    taps, level = receiver.software_taps(pulse, line, MAIN_TAP, TAP_COUNT)
    if written is not None:
        # software writes its own value to the precursor tap
        taps[0] = receiver.saturate(written, 16)
    front = BiasedReceiver(taps, bias=bias, post_cursor_adapt=post_cursor_adapt,
                           main_tap=MAIN_TAP, adapt=True, pre_adapt=pre_adapt,
                           slicer_level=int(round(level)),
                           step_nominal=receiver.step_code(BAUD_MHZ),
                           pre_limit=pre_limit, pre_window=window,
                           pre_block_bits=block_bits, pre_block_origin=block_origin)
    tap0_low = tap0_high = taps[0]
    index = []
    times = []
    decisions = []
    cycle = 0
    for start in range(0, len(samples), CHUNK_WORDS):
        for word in samples[start:start + CHUNK_WORDS].tolist():
            out = front.clock(word, cycle)
            tap0_low = min(tap0_low, front.taps[0])
            tap0_high = max(tap0_high, front.taps[0])
            if out is not None:
                decision, _, _, stamp = out
                # nearest symbol, so a phase error past half a symbol shows as a slip
                n, stamp_time = receiver.symbol_index(line, stamp)
                index.append(n)
                decisions.append(decision)
                times.append(stamp_time)
            cycle += 1
    index = np.asarray(index)
    inside = (index >= 0) & (index < len(symbols))
    phase = np.full(len(index), np.nan)
    phase[inside] = (np.asarray(times)[inside] - line.true_time(index[inside])) * STAMP_UNIT
    wrong = np.zeros(len(index), dtype=bool)
    wrong[inside] = np.asarray(decisions)[inside] != symbols[index[inside]].astype(int)
    return dict(index=index, phase=phase, wrong=wrong, cycles=cycle, taps_start=taps,
                taps_end=list(front.taps), level=int(round(level)),
                tap0_range=(tap0_low, tap0_high))


def check(result, count):
    """Figures after lock, and the list of failed checks."""
    index, phase, wrong = result["index"], result["phase"], result["wrong"]
    after = np.flatnonzero(index >= SETTLE_SYMBOLS)
    failures = []
    figures = dict(checked=0, errors=0, slips=0, worst=float("nan"), first=float("nan"),
                   last=float("nan"), mean=float("nan"), windows=[])
    if len(after) == 0:
        failures.append("no decisions after lock")
        return figures, failures
    # a stamp that does not point at the next symbol is a slip
    steps = np.diff(index[after[0]:])
    figures["slips"] = int(np.count_nonzero(steps != 1))
    valid = after[~np.isnan(phase[after])]
    figures["checked"] = len(valid)
    figures["errors"] = int(np.count_nonzero(wrong[valid]))
    if len(valid):
        figures["worst"] = float(np.max(np.abs(phase[valid])))
        figures["mean"] = float(np.mean(phase[valid]))
        windows = [phase[valid[start:start + WINDOW_SYMBOLS]].mean()
                   for start in range(0, len(valid), WINDOW_SYMBOLS)]
        figures["windows"] = windows
        figures["first"], figures["last"] = windows[0], windows[-1]
    # the run must reach nearly every transmitted symbol
    needed = count - SETTLE_SYMBOLS - 100
    if figures["checked"] < needed:
        failures.append(f"checked {figures['checked']} symbols, need {needed}")
    if figures["slips"]:
        failures.append(f"{figures['slips']} symbol slips after lock")
    if figures["errors"]:
        failures.append(f"{figures['errors']} decision errors after lock")
    if not figures["worst"] <= STAMP_TOLERANCE:
        failures.append(f"phase error reaches {figures['worst']:.1f} units, "
                        f"tolerance {STAMP_TOLERANCE}")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description="Long receiver run with a phase-detector bias.")
    parser.add_argument("--symbols", type=int, default=2000000)
    parser.add_argument("--bias", type=int, default=BIAS_DEFAULT,
                        help="constant added to the phase-detector output, in its LSB")
    parser.add_argument("--post-cursor-adapt", action="store_true",
                        help="let LMS adapt the first post-cursor tap, which the design forbids")
    parser.add_argument("--pre-adapt", action="store_true", help="set PRE_ADAPT as well")
    parser.add_argument("--pre-limit", choices=receiver.PRE_LIMITS, default="block",
                        help="bound on the adapting precursor tap: block (the design, the "
                        "aligned block of 2^--block-bits values), window (--window steps "
                        "either side of the written value) or none (release 1.2)")
    parser.add_argument("--block-bits", type=int, default=receiver.PRE_BLOCK_BITS,
                        help="low bits of the precursor tap that adapt, with --pre-limit block")
    parser.add_argument("--block-origin", type=int, default=0,
                        help="align the blocks to this value modulo 2^--block-bits instead of 0")
    parser.add_argument("--window", type=int, default=64,
                        help="steps either side of the written value, with --pre-limit window")
    parser.add_argument("--written", type=int,
                        help="value written to the precursor tap (default: least squares)")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    limit = {"block": f"aligned block of {1 << args.block_bits}, origin {args.block_origin}",
             "window": f"window of {args.window} either side", "none": "none"}[args.pre_limit]

    begin = time.time()
    print(f"{COMMAND}: {args.symbols} symbols at {BAUD_MHZ:g} MBd {PPM:+g} ppm, "
          f"MAIN_TAP {MAIN_TAP}, {TAP_COUNT} taps, ADAPT 1, PRE_ADAPT {int(args.pre_adapt)}, "
          f"first post-cursor tap {'adapting' if args.post_cursor_adapt else 'held'}, "
          f"detector bias {args.bias} LSB, seed {args.seed}, precursor tap limit {limit}")
    try:
        result = run(args.symbols, args.bias, args.post_cursor_adapt, args.pre_adapt, args.seed,
                     args.pre_limit, args.window, args.written, args.block_bits,
                     args.block_origin)
        figures, failures = check(result, args.symbols)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL: run did not complete: {type(error).__name__}: {error}")
        return 1
    print(f"cycles {result['cycles']}, slicer level {result['level']}, "
          f"{time.time() - begin:.1f} s")
    print(f"taps loaded {result['taps_start']}")
    print(f"taps at end {result['taps_end']}")
    print(f"tap 0 written {result['taps_start'][0]}, at end {result['taps_end'][0]} "
          f"(moved {result['taps_end'][0] - result['taps_start'][0]:+d}), "
          f"held within {result['tap0_range'][0]} to {result['tap0_range'][1]}")
    print(f"after lock (symbol {SETTLE_SYMBOLS} on): checked {figures['checked']}, "
          f"decision errors {figures['errors']}, slips {figures['slips']}")
    print("window means (units of 1/256 sample, " + f"{WINDOW_SYMBOLS} symbols each): "
          + " ".join(f"{mean:.1f}" for mean in figures["windows"]))
    print(f"phase error: mean {figures['mean']:.2f}, first window {figures['first']:.2f}, "
          f"last window {figures['last']:.2f}, drift {figures['last'] - figures['first']:.2f}, "
          f"worst {figures['worst']:.1f} (tolerance {STAMP_TOLERANCE})")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
