#!/usr/bin/env python3
# Stamp error against the distance from descrambler lock, from several start phases and seeds
#
# The exit status is 1 when a 100BASE-T1 symbol --after symbols or more past LOCKED, or a
# 1000BASE-T1 symbol past the earliest block lock, leaves the stamp tolerance, when a run
# does not lock on the right hypothesis, slips or makes a decision error after lock, or when a
# run ends too soon to cover the distance checked.

import argparse
import pathlib
import random
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import channel as analog  # noqa: E402
import link  # noqa: E402
import make_cases  # noqa: E402
import receiver  # noqa: E402

COMMAND = "python3 model/lock_settling.py"

# Cases whose link and receiver settings are run. lock_limit is the longest wait for lock
# and span the run after it, both in symbols.
LINKS = {
    "100BASE-T1": dict(case="t1_100", lock_limit=30000, span=6500, tolerance=512),
    "1000BASE-T1": dict(case="w750p_ch0", lock_limit=20000, span=9500, tolerance=128),
}
STAMP_UNIT = 256
BIN_SYMBOLS = 500
BIN_COUNT = 12
AFTER_DEFAULT = 1500

# dec_valid of the symbol that completes the run to LOCKED high, in cycles
LOCK_LATENCY = 3

# Block lock needs the alignment words of three RS frames, and the first one can start
# with the group after lock, so no frame is decoded sooner than two RS frames later.
BLOCK_LOCK_SYMBOLS = 2 * 2 * link.RS_FRAME_BITS // 3

PHASES = 8
SEEDS = tuple(range(1, 9))


class DescramblerLock:
    """The descrambler's lock hunt, one decided symbol a call.

    Per pair alignment a 33-bit history refills after a control pair, and per polarity
    and polynomial a run of correct groups counts up to lock_run.
    """

    def __init__(self, lock_run):
        self.threshold = max(lock_run - 1, 0)
        self.history = [0, 0]
        self.fill = [0, 0]
        self.runs = [[0] * 4, [0] * 4]
        self.count = 0
        self.previous = None

    def step(self, decision):
        """The hypothesis when this symbol's pair completes the lock run, else None."""
        n, first = self.count, self.previous
        self.count += 1
        self.previous = decision
        if n == 0:
            return None
        alignment = 1 - n % 2
        zero = (first, decision) == (0, 0)
        group = 0 if zero else link.PAIR_TO_GROUP[(first, decision)]
        bits = self.history[alignment]

        # b0 to b2 from the bits 13 (or 20) and 33 steps back
        master = sum((((bits >> (12 - j)) ^ (bits >> (32 - j))) & 1) << j for j in range(3))
        slave = sum((((bits >> (19 - j)) ^ (bits >> (32 - j))) & 1) << j for j in range(3))
        if self.fill[alignment] == 11:
            hits = [not zero and group == guess for guess in (master, slave, master ^ 7, slave ^ 7)]
            runs = self.runs[alignment]
            for k in range(4):
                if hits[k] and runs[k] >= self.threshold:
                    return (alignment << 2) | k
            self.runs[alignment] = [min(r + 1, 255) if hit else 0 for r, hit in zip(runs, hits)]

        self.history[alignment] = ((bits << 3) | ((group & 1) << 2) | (group & 2) | (group >> 2)) \
            & link.SCRAMBLER_MASK
        self.fill[alignment] = 0 if zero else min(self.fill[alignment] + 1, 11)
        return None


def run(rate, seed, phase, after):
    """One start phase and seed. Returns the lock and the worst stamp error by distance."""
    settings = LINKS[rate]
    checked = BLOCK_LOCK_SYMBOLS if rate == "1000BASE-T1" else after
    span = max(checked, settings["span"])
    case = make_cases.CASES[settings["case"]]
    pulse = analog.Pulse(1000.0 / case["baud"], **make_cases.PULSE[rate])
    line = analog.Channel(pulse, case["baud"], case["ppm"], 0.0, make_cases.JITTER_PS,
                          make_cases.NOISE_LSB, seed)
    symbols = settings["lock_limit"] + span + 100
    cycles = int(symbols * line.period / analog.SAMPLES_PER_WORD)

    # the case's lead-in, frames and gaps, with idle to the end of the run
    case = dict(case, seed=seed, trail_cycles=cycles)
    stream, _ = make_cases.build_link(case, random.Random(seed), line.period)
    line.first_launch = -(analog.PULSE_SPAN + phase / PHASES) * line.period
    samples = line.samples(stream.symbols, cycles).reshape(-1, analog.SAMPLES_PER_WORD)

    # receiver as the case's setup writes load it
    setup = make_cases.RECEIVER[rate]
    taps, cursor = make_cases.ffe_taps(pulse, setup["main_tap"])
    level = int(round(make_cases.Y_PER_LSB * line.amplitude * cursor))
    table = [[t - 65536 if t >= 32768 else t for t in entry]
             for entry in make_cases.coefficient_table()]
    front = receiver.Receiver(taps, main_tap=setup["main_tap"], adapt=bool(setup["adapt"]),
                              kp=setup["kp"], ki=setup["ki"], slicer_level=level,
                              step_nominal=make_cases.nco_step(case["baud"]), table=table)
    hunt = DescramblerLock(make_cases.LOCK_RUN)
    decisions = []
    stamps = []
    found = hypothesis = lock_cycle = None
    end = int(settings["lock_limit"] * line.period / analog.SAMPLES_PER_WORD)
    for cycle, word in enumerate(samples.tolist()):
        if cycle == end:
            break
        out = front.clock(word, cycle)
        if out is None:
            continue
        decisions.append(out[0])
        stamps.append(out[3])
        if found is None:
            hypothesis = hunt.step(out[0])
            if hypothesis is not None:
                found, lock_cycle = len(decisions) - 1, cycle + LOCK_LATENCY
                end = cycle + int(span * line.period / analog.SAMPLES_PER_WORD)
    result = dict(rate=rate, seed=seed, phase=phase, lock=None, checked=checked)
    if found is None:
        return result

    # every stamp from lock on against the true time of the symbol it points at
    located = [receiver.symbol_index(line, stamp) for stamp in stamps[found:]]
    index = np.array([n for n, _ in located])
    error = np.abs(np.array([t for _, t in located]) - line.true_time(index)) * STAMP_UNIT
    distance = index - index[0]
    wrong = np.array(decisions[found:]) != stream.symbols[index]
    beyond = error[distance >= checked]
    outside = distance[error > settings["tolerance"]]
    bins = [float(error[distance // BIN_SYMBOLS == b].max(initial=0.0)) for b in range(BIN_COUNT)]
    bins.append(float(error[distance >= BIN_COUNT * BIN_SYMBOLS].max(initial=0.0)))
    polynomial = 1 if case["polynomial"] == "slave" else 0
    result.update(lock=int(index[0]), lock_cycle=lock_cycle, bins=bins,
                  right=hypothesis & 3 == polynomial and stream.pair_offset(index[0]) == 1,
                  hypothesis=hypothesis, slips=int(np.count_nonzero(np.diff(distance) != 1)),
                  errors=int(np.count_nonzero(wrong)), reach=int(distance[-1]),
                  beyond=float(beyond.max()) if len(beyond) else float("nan"),
                  settled=int(outside[-1]) + 1 if len(outside) else 0)
    return result


def report(rate, results):
    tolerance = LINKS[rate]["tolerance"]
    baud = make_cases.CASES[LINKS[rate]["case"]]["baud"]
    failures = []
    print(f"{rate}, case {LINKS[rate]['case']} ({baud:.2f} MBd), tolerance {tolerance} units")
    checked = results[0]["checked"]
    print(f"  seed  phase  LOCKED (cycle, symbol)  settled after  worst from {checked}")
    for r in results:
        name = f"{rate} seed {r['seed']} phase {r['phase']}/{PHASES}"
        if r["lock"] is None:
            failures.append(f"{name}: no descrambler lock")
            print(f"  {r['seed']:4d} {r['phase']:5d}  no lock")
            continue
        print(f"  {r['seed']:4d}  {r['phase']:5d}  {r['lock_cycle']:13d} {r['lock']:8d}  "
              f"{r['settled']:13d}  {r['beyond']:14.1f}")
        if not r["right"]:
            failures.append(f"{name}: locked on hypothesis {r['hypothesis']}")
        if r["slips"] or r["errors"]:
            failures.append(f"{name}: {r['slips']} slips, {r['errors']} decision errors after lock")
        if r["reach"] < r["checked"] or np.isnan(r["beyond"]):
            failures.append(f"{name}: run ends {r['reach']} symbols after lock")
        elif r["beyond"] > tolerance:
            failures.append(f"{name}: {r['beyond']:.1f} units at {r['checked']} symbols or more "
                            f"after lock")

    locked = [r for r in results if r["lock"] is not None]
    if locked:
        worst = np.max([r["bins"] for r in locked], axis=0)
        print("  symbols after LOCKED   worst stamp error (units)")
        for b, value in enumerate(worst):
            low = b * BIN_SYMBOLS
            label = f"{low}-{low + BIN_SYMBOLS - 1}" if b < BIN_COUNT else f"{low} on"
            print(f"  {label:>20}   {value:8.1f}")
        settled = max(r["settled"] for r in locked)
        beyond = max(r["beyond"] for r in locked)
        print(f"  every run within {tolerance} units from {settled} symbols after LOCKED "
              f"({settled / baud:.1f} us)")
        print(f"  worst from {checked} symbols ({checked / baud:.1f} us) after LOCKED: "
              f"{beyond:.1f} units, tolerance {tolerance}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Stamp error after descrambler lock.")
    parser.add_argument("--after", type=int, default=AFTER_DEFAULT,
                        help="100BASE-T1 symbols after LOCKED from which the tolerance must hold")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(SEEDS))
    parser.add_argument("--rate", choices=sorted(LINKS), action="append")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    rates = args.rate or sorted(LINKS, reverse=True)

    begin = time.time()
    print(f"{COMMAND}: seeds {' '.join(map(str, args.seeds))}, {PHASES} start phases, "
          f"100BASE-T1 checked from {args.after} symbols after LOCKED, 1000BASE-T1 from "
          f"{BLOCK_LOCK_SYMBOLS} (earliest block lock)")
    jobs = [(rate, seed, phase, args.after) for rate in rates for seed in args.seeds
            for phase in range(PHASES)]
    failures = []
    try:
        with Pool(args.jobs) as pool:
            results = pool.starmap(run, jobs)
        for rate in rates:
            failures += report(rate, [r for r in results if r["rate"] == rate])
    except Exception as error:  # a check that cannot run fails
        failures.append(f"run did not complete: {type(error).__name__}: {error}")
    print(f"{len(jobs)} runs, {time.time() - begin:.1f} s")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
