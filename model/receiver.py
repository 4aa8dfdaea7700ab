# Cycle model of the channel front: capture, NCO, interpolator, FFE, slicer, timing loop

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import channel as analog  # noqa: E402
import link  # noqa: E402

SAMPLE_SHIFT = 16
ONE_SAMPLE = 1 << SAMPLE_SHIFT
POSITION_BITS = 25
POSITION_MASK = (1 << POSITION_BITS) - 1
STEP_MIN = 8 << SAMPLE_SHIFT
STEP_MAX = (1 << 24) - 1
INTEGRAL_BITS = 24
STAMP_MASK = (1 << 64) - 1
CHAIN_BITS = 30

# Register defaults, set for 1000BASE-T1
LOOP_GAIN_KP = 3
LOOP_GAIN_KI = 11

# 100BASE-T1 has 120 samples a symbol, so its pulse changes little per sample
# and the timing error needs more gain.
LOOP_GAIN_100 = (0, 6)
SLICER_LEVEL = 432
MAIN_TAP_RESET = 1
TAP_ONE = 8192

# While it adapts, the precursor tap (tap 0) steps only inside the aligned
# block of 2^PRE_BLOCK_BITS values that holds its written value: a step that
# would carry into or borrow from bit PRE_BLOCK_BITS is not taken (RF1).
# "window" holds it within pre_window steps of the written value instead, and
# "none" is release 1.2, where it runs to the register's range. Both are
# kept for comparison only.
PRE_BLOCK_BITS = 6
PRE_LIMITS = ("block", "window", "none")


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient_table():
    """256 phases of the cubic Lagrange interpolator, four Q1.14 taps each."""
    table = []
    for phase in range(256):
        taps = analog.lagrange_taps(phase / 256.0)
        table.append([int(round(t * 16384)) for t in taps])
    return table


def table_word(taps):
    word = 0
    for j, tap in enumerate(taps):
        word |= (tap & 0xFFFF) << (16 * j)
    return word


class Receiver:
    """Register-exact model, one call of clock() per clk_smp cycle."""

    def __init__(self, taps, main_tap=1, adapt=True, pre_adapt=False, kp=LOOP_GAIN_KP,
                 ki=LOOP_GAIN_KI, slicer_level=SLICER_LEVEL, step_nominal=0x0AAAAB,
                 table=None, pre_limit="block", pre_window=64, pre_block_bits=PRE_BLOCK_BITS,
                 pre_block_origin=0):
        if pre_limit not in PRE_LIMITS:
            raise ValueError(f"pre_limit {pre_limit!r}, not one of {PRE_LIMITS}")
        self.taps = list(taps)
        self.written = list(self.taps)
        self.pre_limit = pre_limit
        self.pre_window = pre_window
        self.pre_block_mask = (1 << pre_block_bits) - 1
        self.pre_block_origin = pre_block_origin
        self.tap_count = len(self.taps)
        self.main_tap = main_tap
        self.adapt = adapt
        self.pre_adapt = pre_adapt
        self.kp = kp
        self.ki = ki
        self.level = slicer_level
        self.nominal = step_nominal
        self.table = table or coefficient_table()

        # capture
        self.word = [0] * 8
        self.tail = [0] * 3

        # stage 1
        self.position = 9 << SAMPLE_SHIFT
        self.valid1 = 0
        self.select1 = 0

        # stages 2 to 4
        self.coef = [0] * 4
        self.valid2 = 0
        self.picked = [0] * 4
        self.stamp2 = 0
        self.valid3 = 0
        self.sum3 = 0
        self.stamp3 = 0
        self.valid4 = 0
        self.y4 = 0
        self.stamp4 = 0

        # stages 5 and 6
        self.valid5 = 0
        self.products = [0] * self.tap_count
        self.stamp5 = 0
        self.signs = [0] * self.tap_count
        self.chain = [0] * self.tap_count
        self.valid6 = 0
        self.z6 = 0
        self.stamp6 = 0
        self.stamp_previous = 0
        self.hist6 = [0] * self.tap_count

        # stage 7
        self.valid7 = 0
        self.dec7 = 0
        self.err7 = 0
        self.z7 = 0
        self.stamp7 = 0
        self.hist7 = [0] * self.tap_count

        # stages 8 to 10
        self.valid8 = 0
        self.pe8 = 0
        self.z_previous = 0
        self.dec_previous = 0
        self.proportional = 0
        self.increment = 0
        self.valid9 = 0
        self.integral = 0
        self.step = step_nominal

    def adaptable(self, k):
        if k == self.main_tap or k == self.main_tap + 1:
            return False
        if k < self.main_tap:
            return self.adapt and self.pre_adapt
        return self.adapt

    def write_tap(self, k, value):
        """A software write: the tap takes the value at once, and it is the written value."""
        self.taps = list(self.taps)
        self.taps[k] = saturate(value, 16)
        self.written[k] = self.taps[k]

    def at_limit(self, k, lower):
        """True where tap k may not take the step (lower or raise) that LMS asks for."""
        value = self.taps[k]
        # tap 0 adapts only as the precursor (MAIN_TAP 1), as in rtl/trg_ffe.sv
        if k == 0 and self.pre_limit == "block":
            # The RTL aligns its blocks to 0. A nonzero origin only emulates a
            # channel whose settled tap value sits elsewhere in its block.
            low = (value - self.pre_block_origin) & self.pre_block_mask
            return low == 0 if lower else low == self.pre_block_mask
        if k == 0 and self.pre_limit == "window":
            if lower:
                return value <= max(-32768, self.written[k] - self.pre_window)
            return value >= min(32767, self.written[k] + self.pre_window)
        return value == -32768 if lower else value == 32767

    def clock(self, adc_word, cycle_count):
        """Advance one edge. Returns the slicer output registered before this edge, or None."""
        window = self.tail + self.word
        out = (self.dec7, self.err7, self.z7, self.stamp7) if self.valid7 else None

        # capture
        word = list(adc_word)
        tail = self.word[5:8]

        # stage 1, NCO update
        if self.valid1:
            position = (self.position + self.step - (8 << SAMPLE_SHIFT)) & POSITION_MASK
        else:
            position = (self.position - (8 << SAMPLE_SHIFT)) & POSITION_MASK
        integer = position >> SAMPLE_SHIFT
        valid1 = 1 if 1 <= integer <= 8 else 0
        select1 = (integer - 1) & 7

        # stage 2, table read and sample pick
        phase = (self.position >> 8) & 0xFF
        coef = list(self.table[phase])
        valid2 = self.valid1
        picked = window[self.select1:self.select1 + 4]
        borrow = 1 if (self.position >> SAMPLE_SHIFT) < 3 else 0
        # the counter read cycle_count at the edge that loaded the port register
        high = cycle_count - borrow
        low = ((self.position >> 8) - 768) & 0x7FF
        stamp2 = ((high << 11) | low) & STAMP_MASK

        # stages 3 and 4, interpolator
        valid3 = self.valid2
        sum3 = sum(x * c for x, c in zip(self.picked, self.coef)) + 2048
        stamp3 = self.stamp2
        valid4 = self.valid3
        y4 = saturate(self.sum3 >> 12, 10)
        stamp4 = self.stamp3

        # stage 5, FFE products
        valid5 = self.valid4
        products = [w * self.y4 for w in self.taps]
        stamp5 = self.stamp4
        signs = self.signs
        if self.valid4:
            signs = [1 if self.y4 < 0 else 0] + self.signs[:-1]

        # stage 6, transposed sum
        chain = self.chain
        z6, stamp6, hist6, stamp_previous = self.z6, self.stamp6, self.hist6, self.stamp_previous
        valid6 = self.valid5
        if self.valid5:
            chain = [0] * self.tap_count
            last = self.tap_count - 1
            chain[last] = wrap(4096 + self.products[last], CHAIN_BITS)
            for k in range(1, last):
                chain[k] = wrap(self.chain[k + 1] + self.products[k], CHAIN_BITS)
            total = wrap(self.chain[1] + self.products[0], CHAIN_BITS)
            z6 = saturate(total >> 13, 12)
            stamp6 = self.stamp_previous if self.main_tap else self.stamp5
            stamp_previous = self.stamp5
            hist6 = list(self.signs)

        # stage 7, slicer
        dec7, err7, z7, stamp7, hist7 = self.dec7, self.err7, self.z7, self.stamp7, self.hist7
        valid7 = self.valid6
        if self.valid6:
            half = self.level >> 1
            dec7 = 1 if self.z6 > half else (-1 if self.z6 < -half else 0)
            err7 = self.z6 - dec7 * self.level
            z7 = self.z6
            stamp7 = self.stamp6
            hist7 = list(self.hist6)

        # LMS tap update
        taps = self.taps
        if self.valid7:
            taps = list(self.taps)
            error_negative = 1 if self.err7 < 0 else 0
            for k in range(self.tap_count):
                if self.adaptable(k):
                    lower = error_negative == self.hist7[k]
                    if not self.at_limit(k, lower):
                        taps[k] += -1 if lower else 1

        # stage 8, Mueller-Muller
        valid8 = self.valid7
        pe8, z_previous, dec_previous = self.pe8, self.z_previous, self.dec_previous
        if self.valid7:
            pe8 = self.z7 * self.dec_previous - self.z_previous * self.dec7
            z_previous = self.z7
            dec_previous = self.dec7

        # stage 9, loop gains
        proportional = self.proportional
        valid9 = self.valid8
        if self.valid8:
            proportional = (self.pe8 << 8) >> self.kp
        increment = (self.pe8 << 16) >> self.ki

        # stage 10, integral and step
        integral = self.integral
        if self.valid9:
            integral = saturate(self.integral + self.increment, INTEGRAL_BITS)
        step = self.nominal + self.proportional + (self.integral >> 8)
        step = max(STEP_MIN, min(STEP_MAX, step))

        self.word, self.tail = word, tail
        self.position, self.valid1, self.select1 = position, valid1, select1
        self.coef, self.valid2, self.picked, self.stamp2 = coef, valid2, picked, stamp2
        self.valid3, self.sum3, self.stamp3 = valid3, sum3, stamp3
        self.valid4, self.y4, self.stamp4 = valid4, y4, stamp4
        self.valid5, self.products, self.stamp5, self.signs = valid5, products, stamp5, signs
        self.chain, self.valid6, self.z6, self.stamp6 = chain, valid6, z6, stamp6
        self.stamp_previous, self.hist6 = stamp_previous, hist6
        self.valid7, self.dec7, self.err7, self.z7 = valid7, dec7, err7, z7
        self.stamp7, self.hist7, self.taps = stamp7, hist7, taps
        self.valid8, self.pe8 = valid8, pe8
        self.z_previous, self.dec_previous = z_previous, dec_previous
        self.proportional, self.increment, self.valid9 = proportional, increment, valid9
        self.integral, self.step = integral, step
        return out


# Test signal

def step_code(baud_mhz):
    return int(round(8000.0 / baud_mhz * ONE_SAMPLE))


CASES = {
    "750p100": dict(baud=750.0, ppm=100.0, rate="1000BASE-T1", main_tap=1),
    "750m100": dict(baud=750.0, ppm=-100.0, rate="1000BASE-T1", main_tap=1),
    "750tap0": dict(baud=750.0, ppm=100.0, rate="1000BASE-T1", main_tap=0),
    "960": dict(baud=960.0, ppm=0.0, rate="1000BASE-T1", main_tap=1),
    "66": dict(baud=200.0 / 3.0, ppm=0.0, rate="100BASE-T1", main_tap=0, gains=LOOP_GAIN_100),
}


def link_symbols(rate, count, seed):
    rng = np.random.default_rng(seed)
    frames = [link.ethernet_frame(rng.integers(0, 256, 6), rng.integers(0, 256, 6), 0x0800,
                                  rng.integers(0, 256, 60 + 20 * i)) for i in range(8)]
    if rate == "100BASE-T1":
        stream = link.transmit_100(frames, [24] * len(frames), 4000)
    else:
        stream = link.transmit_1000(frames, [3] * len(frames), 40)
    return np.asarray(stream.symbols[:count], dtype=float)


def make_signal(case, symbol_count, seed=7, launch=37.3):
    """ADC words, true symbol times and symbols for one case."""
    spec = CASES[case]
    period_ns = 1000.0 / spec["baud"]
    if spec["rate"] == "100BASE-T1":
        pulse = analog.Pulse(period_ns, 1.5, 3.0, 0.10, 30.0)
    else:
        pulse = analog.Pulse(period_ns, 0.12, 0.25, 0.10, 3.0)
    line = analog.Channel(pulse, spec["baud"], spec["ppm"], launch, 3.0, 0.6, seed)
    symbols = link_symbols(spec["rate"], symbol_count, seed)
    word_count = int((launch + symbol_count * line.period) / 8) - 4
    samples = line.samples(symbols, word_count)
    words = samples.astype(int).reshape(-1, 8).tolist()
    return words, line, symbols, pulse


def software_taps(pulse, line, main_tap, tap_count=12):
    """Least-squares FFE on the cursors, main tap fixed at 1.0, as software would load it."""
    rows = 40
    matrix = np.zeros((rows, tap_count))
    for n in range(rows):
        for k in range(tap_count):
            matrix[n, k] = pulse(pulse.lock_point + n - 10 + main_tap - k)
    target = np.zeros(rows)
    target[10] = 1.0
    weights, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    weights = weights / weights[main_tap]
    level = 4.0 * line.amplitude * float(matrix[10] @ weights)
    return [saturate(int(round(w * TAP_ONE)), 16) for w in weights], level


def run_case(case, symbol_count, tap_count=12, kp=None, ki=None, level=None,
             main_tap=None, seed=7, pre_adapt=False, pre_limit="block",
             pre_block_bits=PRE_BLOCK_BITS):
    spec = CASES[case]
    default_kp, default_ki = spec.get("gains", (LOOP_GAIN_KP, LOOP_GAIN_KI))
    kp = default_kp if kp is None else kp
    ki = default_ki if ki is None else ki
    words, line, symbols, pulse = make_signal(case, symbol_count, seed)
    main = spec["main_tap"] if main_tap is None else main_tap
    taps, ideal_level = software_taps(pulse, line, main, tap_count)
    level = int(round(ideal_level)) if level is None else level
    receiver = Receiver(taps, main_tap=main, kp=kp, ki=ki, slicer_level=level,
                        step_nominal=step_code(spec["baud"]), pre_adapt=pre_adapt,
                        pre_limit=pre_limit, pre_block_bits=pre_block_bits)
    decisions = []
    steps = []
    for cycle, word in enumerate(words):
        out = receiver.clock(word, cycle)
        steps.append(receiver.step)
        if out is not None:
            decisions.append((cycle,) + out)
    return dict(words=words, line=line, symbols=symbols, taps=taps, level=level, main_tap=main,
                kp=kp, ki=ki,
                decisions=decisions, steps=steps, receiver=receiver, baud=spec["baud"],
                true_step=8000.0 / (spec["baud"] * (1 + spec["ppm"] * 1e-6)) * ONE_SAMPLE)


def symbol_index(line, stamp):
    """Transmitted symbol that a stamp points at. Word 0 sits in the port register while the counter reads 1."""
    time = (stamp - 2048) / 256.0
    return int(round((time - line.first_launch) / line.period - line.pulse.lock_point)), time


def score(result, settle_symbols):
    """Decision errors after lock, by stamp against the transmitted symbols."""
    line, symbols = result["line"], result["symbols"]
    errors = 0
    checked = 0
    lost = 0
    previous = None
    offsets = []
    for cycle, dec, err, z, stamp in result["decisions"]:
        n, time = symbol_index(line, stamp)
        if previous is not None and n != previous + 1 and previous >= settle_symbols:
            lost += 1
        previous = n
        if n < settle_symbols or n >= len(symbols):
            continue
        offsets.append(time - float(line.true_time(n)))
        checked += 1
        errors += int(dec != int(symbols[n]))
    return dict(checked=checked, errors=errors, lost=lost,
                offset=float(np.mean(offsets)) if offsets else 0.0,
                offset_spread=float(np.std(offsets)) if offsets else 0.0)


def lock_cycle(result, tolerance=0.002):
    """First cycle after which the step stays within the tolerance (relative) of the true rate."""
    steps = np.asarray(result["steps"], dtype=float)
    inside = np.abs(steps / result["true_step"] - 1.0) < tolerance
    outside = np.flatnonzero(~inside)
    return int(outside[-1]) + 1 if len(outside) else 0


def write_case(result, directory, settle_symbols):
    """Files for the RTL unit bench: ADC words, table, settings and expected slicer outputs."""
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    header = "// generated by model/receiver.py\n"
    with open(directory / "adc.hex", "w") as f:
        f.write(header)
        for w in link_words(result["words"]):
            f.write(f"{w:016x}\n")
    with open(directory / "coef.hex", "w") as f:
        f.write(header)
        for taps in result["receiver"].table:
            f.write(f"{table_word(taps):016x}\n")
    with open(directory / "settings.hex", "w") as f:
        f.write(header)
        values = [len(result["words"]), result["main_tap"], result["kp"], result["ki"],
                  result["level"], step_code(result["baud"]), len(result["taps"]),
                  int(round(result["true_step"])), len(result["decisions"]), settle_symbols]
        values += [t & 0xFFFF for t in result["taps"]]
        for v in values:
            f.write(f"{v:08x}\n")
    with open(directory / "expected.hex", "w") as f:
        f.write(header)
        # transmitted symbol and its index follow the slicer fields, 2 where none
        for cycle, dec, err, z, stamp in result["decisions"]:
            n, _ = symbol_index(result["line"], stamp)
            truth = int(result["symbols"][n]) & 3 if 0 <= n < len(result["symbols"]) else 2
            f.write(f"{cycle:08x} {dec & 3:01x} {err & 0x3FFF:04x} {z & 0xFFF:03x} {stamp:016x} "
                    f"{truth:01x} {n & 0xFFFFFFFF:08x}\n")
    with open(directory / "steps.hex", "w") as f:
        f.write(header)
        for s in result["steps"]:
            f.write(f"{s:06x}\n")


def link_words(words):
    out = []
    for word in words:
        value = 0
        for j, sample in enumerate(word):
            value |= (sample & 0xFF) << (8 * j)
        out.append(value)
    return out


def main():
    parser = argparse.ArgumentParser(description="Run the receiver model on generated links.")
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    parser.add_argument("--symbols", type=int, default=4000)
    parser.add_argument("--settle", type=int, default=1500)
    parser.add_argument("--write", help="directory for the bench files, one folder per case")
    parser.add_argument("--pre-adapt", action="store_true",
                        help="set PRE_ADAPT (the bench files are made with it clear)")
    parser.add_argument("--pre-limit", choices=PRE_LIMITS, default="block",
                        help="bound on the adapting precursor tap (block: the design)")
    parser.add_argument("--block-bits", type=int, default=PRE_BLOCK_BITS,
                        help="low bits of the precursor tap that adapt, with --pre-limit block")
    args = parser.parse_args()
    for case in args.case or sorted(CASES):
        count = args.symbols if CASES[case]["baud"] > 100 else args.symbols // 2
        settle = args.settle if CASES[case]["baud"] > 100 else args.settle // 2
        result = run_case(case, count, pre_adapt=args.pre_adapt, pre_limit=args.pre_limit,
                          pre_block_bits=args.block_bits)
        figures = score(result, settle)
        lock = lock_cycle(result)
        print(f"{case}: lock at cycle {lock}, step {result['steps'][-1] / ONE_SAMPLE:.5f} "
              f"(true {result['true_step'] / ONE_SAMPLE:.5f}), level {result['level']}, "
              f"checked {figures['checked']}, errors {figures['errors']}, lost {figures['lost']}, "
              f"phase offset {figures['offset']:.3f} samples (spread {figures['offset_spread']:.3f}), "
              f"tap 0 {result['taps'][0]} to {result['receiver'].taps[0]}")
        if args.write:
            write_case(result, pathlib.Path(args.write) / case, settle)


if __name__ == "__main__":
    main()
