#!/usr/bin/env python3
"""Register values, loop figures and acquisition runs for the loop design chapter."""

import argparse
import math
import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import demod_model as dm

TABLE_ROWS = [
    ("256 ksymbol/s direct", 256e3, 0.0, False),
    ("256 ksymbol/s direct, acquisition gains", 256e3, 0.0, True),
    ("100 ksymbol/s direct", 100e3, 0.0, False),
    ("32 ksymbol/s direct", 32e3, 0.0, False),
    ("8 ksymbol/s direct", 8e3, 0.0, False),
    ("8 ksymbol/s, 16 kHz subcarrier", 8e3, 16e3, False),
    ("2 ksymbol/s, 16 kHz subcarrier", 2e3, 16e3, False),
    ("500 symbol/s, 8 kHz subcarrier", 500.0, 8e3, False),
]

FIELDS = ["CTRL", "CARRIER_FREQ", "CIC_CONFIG", "SYMBOL_STEP", "MF_CONFIG", "CARRIER_LOOP",
          "TIMING_LOOP", "AID_CONFIG", "LOCK_CONFIG", "SQUELCH_CONFIG"]


def second_order(kp_total, ki_total):
    natural = math.sqrt(ki_total)
    damping = kp_total / (2 * natural)
    bandwidth = natural / 2 * (damping + 1 / (4 * damping))
    return natural, damping, bandwidth


def carrier_figures(registers, symbol_rate):
    radians_per_lsb = 2 * math.pi * (dm.CLOCK_RATE / symbol_rate) / 2 ** 32
    kp_total = 8192 * 2.0 ** (16 - registers.carrier_kp) * radians_per_lsb
    ki_total = 8192 * 2.0 ** (16 - registers.carrier_ki) * radians_per_lsb
    return second_order(kp_total, ki_total)


def timing_figures(registers, symbol_rate):
    per_symbol = dm.SAMPLE_RATE / (registers.ratio * symbol_rate)
    scale = per_symbol / 32
    return second_order(2.0 ** (1 - registers.timing_kp) * scale, 2.0 ** (1 - registers.timing_ki) * scale)


def print_registers():
    print("Register values")
    for name, rate, subcarrier, acquisition in TABLE_ROWS:
        registers = dm.design_registers(rate, subcarrier, acquisition)
        words = registers.words()
        print(f"  {name}")
        print("    " + "  ".join(f"{field}=0x{words[field]:08X}" for field in FIELDS))
        print(f"    ratio {registers.ratio} shift {registers.cic_shift} taps {registers.tap_count} x "
              f"{registers.taps[0]} carrier {registers.carrier_kp}/{registers.carrier_ki} timing "
              f"{registers.timing_kp}/{registers.timing_ki} aid {registers.aid_gain_shift}/{registers.aid_handover}")


def print_loops():
    print("Loop figures (natural frequency and bandwidth per symbol)")
    for name, rate, subcarrier, acquisition in TABLE_ROWS:
        registers = dm.design_registers(rate, subcarrier, acquisition)
        natural, damping, bandwidth = carrier_figures(registers, rate)
        ramp = 2 * math.pi * 1000 / rate ** 2
        ramp_error = math.degrees(ramp / natural ** 2) if not subcarrier else 0.0
        lock_in = damping * natural / math.pi
        t_natural, t_damping, t_bandwidth = timing_figures(registers, rate)
        print(f"  {name}: carrier BLT {bandwidth:.4f} ({bandwidth * rate:.0f} Hz) zeta {damping:.2f} "
              f"lock-in {lock_in:.4f} Rs ramp error {ramp_error:.2f} deg; "
              f"timing BLT {t_bandwidth:.4f} zeta {t_damping:.2f}")


PATTERNS = ("random", "alternating", "ones")


def handovers(trace):
    return [index for index in range(1, len(trace.aid_active))
            if trace.aid_active[index - 1] and not trace.aid_active[index]]


def acquisition_case(case):
    rate, offset, drift, es_n0, seed, symbols, acquisition, timing_offset, subcarrier, pattern, absent = case
    registers = dm.design_registers(rate, subcarrier, acquisition)
    generator = dm.SignalGenerator(rate, es_n0_db=es_n0, offset=offset, drift=drift, subcarrier=subcarrier,
                                   timing_offset=timing_offset, seed=seed, symbols=dm.data_pattern(pattern),
                                   absent=absent)
    demodulator = TracedAid(registers)
    trace = demodulator.run(generator, symbols)
    first = dm.acquisition_symbol(trace, carrier_only=pattern == "ones")
    residuals = [100 * (generator.offset_at(trace.time[index]) + subcarrier
                        - dm.word_to_hertz(trace.freq_word[index - 1])) / rate for index in handovers(trace)]
    tail = np.array([dm.word_to_hertz(word) for word in trace.freq_word[-200:]])
    truth = np.array([generator.offset_at(moment) + subcarrier for moment in trace.time[-200:]])
    final_error = float(np.mean(tail - truth))
    errors = None
    if first is not None and pattern == "random":
        errors = dm.symbol_errors(trace, generator, first)[0]
    narrow_end = [100 * residual / rate for residual in demodulator.narrow_ends]
    return (case, handovers(trace), residuals, demodulator.aid_starts, first, final_error, errors, trace.least_spacing,
            narrow_end)


class TracedAid(dm.Demodulator):
    """Records the aid's residual in hertz at the end of each narrow stage."""

    def __init__(self, registers):
        self.narrow_ends = []
        self.generator = None
        super().__init__(registers)

    def run(self, generator, symbols, trace=None):
        self.generator = generator
        return super().run(generator, symbols, trace)

    def _aid(self, samples):
        windows = self.aid_windows
        super()._aid(samples)
        if self.aid_active and windows < dm.AID_NARROW_WINDOWS <= self.aid_windows:
            truth = self.generator.offset_at(self.generator.index / dm.SAMPLE_RATE) + self.generator.subcarrier
            self.narrow_ends.append(truth - dm.word_to_hertz(self.freq_word))


class HeldAid(dm.Demodulator):
    """The aid with its NCO held, recording the mean error of each window after the wide stage."""

    def __init__(self, registers):
        self.window_means = []
        super().__init__(registers)

    def _aid(self, samples):
        windows = getattr(self, "aid_windows", 0)
        super()._aid(samples)
        if self.aid_active and not self.aid_wide and self.aid_windows != windows:
            self.window_means.append(self.aid_last_window / (1 << dm.AID_WINDOW_SHIFT))


def aid_gain_case(case):
    rate, residual, pattern, es_n0, seed = case
    registers = dm.design_registers(rate)
    registers.aid_gain_shift = 31
    registers.aid_handover = 0
    noise = {} if es_n0 is None else {"es_n0_db": es_n0}
    generator = dm.SignalGenerator(rate, offset=residual * rate, timing_offset=0.3, seed=seed,
                                   symbols=dm.data_pattern(pattern), **noise)
    demodulator = HeldAid(registers)
    demodulator.run(generator, 1700)
    return case, demodulator.window_means[dm.AID_NARROW_WINDOWS:]


def run_aid_gain(threads):
    print("Fine-stage window means of d with the aid held (GAIN_SHIFT 31), HANDOVER as designed: without noise, "
          "and mean and standard deviation at 10 dB over three seeds")
    cases = [(rate, residual, pattern, es_n0, seed) for rate in (256e3, 100e3, 32e3, 8e3)
             for residual in (0.0, 0.015, 0.03, 0.06) for pattern in PATTERNS
             for es_n0, seed in ((None, 1), (10.0, 1), (10.0, 2), (10.0, 3))]
    means = {}
    with ProcessPoolExecutor(max_workers=threads) as pool:
        for (rate, residual, pattern, es_n0, seed), values in pool.map(aid_gain_case, cases):
            means.setdefault((rate, residual, pattern, es_n0), []).extend(values)
    for rate in (256e3, 100e3, 32e3, 8e3):
        handover = dm.design_registers(rate).aid_handover
        for residual in (0.0, 0.015, 0.03, 0.06):
            for pattern in PATTERNS:
                clean = np.mean(means[(rate, residual, pattern, None)])
                noisy = np.array(means[(rate, residual, pattern, 10.0)])
                print(f"  {rate / 1e3:g}k {pattern} at {100 * residual:g}% of Rs: d {clean:.2f}, at 10 dB "
                      f"{noisy.mean():.2f} sd {noisy.std():.2f} (HANDOVER {handover})", flush=True)


def pull_in_case(case):
    rate, residual, pattern, seed = case
    registers = dm.design_registers(rate)
    registers.aid_enable = False
    generator = dm.SignalGenerator(rate, es_n0_db=10.0, offset=residual * rate, timing_offset=0.3, seed=seed,
                                   symbols=dm.data_pattern(pattern))
    trace = dm.Demodulator(registers).run(generator, 2500)
    return case, dm.acquisition_symbol(trace)


def run_pull_in(threads):
    print("Costas pull-in from a fixed residual, aid off, 10 dB (acquisition symbol of two seeds)")
    cases = [(rate, residual, pattern, seed) for rate in (256e3, 100e3, 8e3)
             for residual in (0.015, 0.03, 0.04, 0.05, 0.06) for pattern in ("random", "alternating")
             for seed in (1, 2)]
    with ProcessPoolExecutor(max_workers=threads) as pool:
        for (rate, residual, pattern, seed), first in pool.map(pull_in_case, cases):
            print(f"  {rate / 1e3:g}k {pattern} {100 * residual:g}% of Rs seed {seed}: lock {first}", flush=True)


def envelope_cases(seeds, patterns):
    cases = []
    for rate in (256e3, 100e3, 32e3, 8e3):
        for offset, drift in ((60e3, 1000.0), (60e3, -1000.0), (-60e3, 1000.0), (-60e3, -1000.0)):
            for pattern in patterns:
                for seed in range(seeds):
                    cases.append((rate, offset, drift, 10.0, 10 + seed, 3000, False, 0.5, 0.0, pattern, ()))
            for pattern in ("random", "alternating"):
                cases.append((rate, offset, drift, 20.0, 20, 3000, False, 0.5, 0.0, pattern, ()))
    return cases


def late_cases(seeds):
    """An uplink that arrives after the aid's first handover, and fades of a locked one."""
    cases = []
    for rate in (256e3, 8e3):
        for seed in range(seeds):
            for first in (700, 1500):
                cases.append((rate, 45e3, -1000.0, 10.0, 60 + seed, first + 3000, False, 0.5, 0.0, "random",
                              ((0, first),)))
            for length in (200, 1000, 3000):
                cases.append((rate, -45e3, 1000.0, 10.0, 70 + seed, 5000 + length, False, 0.5, 0.0, "random",
                              ((2000, 2000 + length),)))
    return cases


def aid_off_cases(seeds):
    cases = []
    for es_n0 in (10.0, 20.0):
        for seed in range(seeds):
            cases.append((256e3, 0.0, 0.0, es_n0, 30 + seed, 1000, True, 0.5, 0.0, "random", ()))
            for offset in (80.0, -80.0):
                cases.append((8e3, offset, 0.0, es_n0, 40 + seed, 1000, False, 0.5, 16e3, "random", ()))
    return cases


def run_acquisition(threads, seeds, patterns):
    cases = envelope_cases(seeds, patterns) + late_cases(min(seeds, 2)) + aid_off_cases(min(seeds, 2))
    print("Acquisition runs (handovers with residual in % of Rs, aid starts, acquisition symbol, final error Hz, "
          "symbol errors, least spacing)")
    worst = {}
    with ProcessPoolExecutor(max_workers=threads) as pool:
        for result in pool.map(acquisition_case, cases):
            case, points, residuals, starts, first, final_error, errors, spacing, narrow_end = result
            rate, offset, drift, es_n0, seed, symbols, acquisition, _, subcarrier, pattern, absent = case
            label = pattern
            if acquisition:
                label = "acquisition gains, aid off"
            if subcarrier:
                label = f"{subcarrier / 1e3:g} kHz subcarrier"
            if absent:
                back = first - absent[0][1] if first is not None else None
                label += f", no signal in symbols {absent[0][0]} to {absent[0][1]} (lock {back} after its return)"
            given = " ".join(f"{point}@{residual:+.2f}%" for point, residual in zip(points, residuals))
            print(f"  {rate / 1e3:g}k {offset / 1e3:+g} kHz {drift:+g} Hz/s {es_n0:g} dB seed {seed} {label}: "
                  f"narrow stage ended {' '.join(f'{value:+.2f}%' for value in narrow_end) or 'never'} "
                  f"handovers {given or 'none'} starts {starts} lock {first} error {final_error:+.1f} "
                  f"errors {errors} spacing {spacing}", flush=True)
            if absent or acquisition or subcarrier:
                continue
            key = (rate, pattern, es_n0)
            entry = worst.setdefault(key, [0, 0, 0.0, 0, [], 0.0])
            entry[0] += 1
            entry[1] += first is None or first > 3000
            entry[2] = max([entry[2]] + [abs(residual) for residual in residuals[:1]])
            entry[3] += starts > 1
            entry[5] = max([entry[5]] + [abs(value) for value in narrow_end[:1]])
            if first is not None:
                entry[4].append(first)
    print("Acquisition summary (runs, missed 3,000 symbols, largest residual at the first narrow stage's end and "
          "at the first handover, runs with a second aid start, median and longest lock)")
    for (rate, pattern, es_n0), (count, missed, residual, again, locks, narrow) in sorted(worst.items()):
        median = int(np.median(locks)) if locks else None
        print(f"  {rate / 1e3:g}k {pattern} {es_n0:g} dB: {count} runs, {missed} missed, narrow stage {narrow:.2f}%, "
              f"handover {residual:.2f}%, restarted {again}, lock median {median} longest "
              f"{max(locks) if locks else None}")


def run_draws(threads, count, patterns):
    """Acquisitions at random points of the envelope's edge, as the defect report on the alternating pattern drew them."""
    print(f"Random draws: {count} acquisitions a direct rate and pattern, 10 to 10.5 dB, 20 to 60 kHz of either sign, "
          "+-1 kHz/s (runs, missed 3,000 symbols, median and longest lock, largest first-handover residual, "
          "runs with a second aid start)")
    cases = []
    for pattern in patterns:
        draw = random.Random(f"draws {pattern}")
        for rate in (256e3, 100e3, 32e3, 8e3):
            for index in range(count):
                offset = draw.uniform(20e3, 60e3) * draw.choice((1, -1))
                drift = draw.choice((1000.0, -1000.0))
                es_n0 = draw.uniform(10.0, 10.5)
                cases.append((rate, offset, drift, es_n0, 5000 + index, 3000, False, 0.5, 0.0, pattern, ()))
    results = {}
    with ProcessPoolExecutor(max_workers=threads) as pool:
        for result in pool.map(acquisition_case, cases, chunksize=2):
            case, points, residuals, starts, first = result[:5]
            results.setdefault((case[9], case[0]), []).append((first, residuals, starts))
            if first is None or first > 3000:
                print(f"  miss: {case[0] / 1e3:g}k {case[1]:+.0f} Hz {case[2]:+g} Hz/s {case[3]:.2f} dB seed {case[4]} "
                      f"{case[9]}: handovers {points} residuals {residuals} starts {starts} lock {first}", flush=True)
    for (pattern, rate), runs in results.items():
        locks = [first for first, _, _ in runs if first is not None]
        missed = sum(first is None or first > 3000 for first, _, _ in runs)
        residual = max([abs(residuals[0]) for _, residuals, _ in runs if residuals] or [0.0])
        print(f"  {rate / 1e3:g}k {pattern}: {len(runs)} runs, {missed} missed, lock median "
              f"{int(np.median(locks)) if locks else None} longest {max(locks) if locks else None}, residual "
              f"{residual:.2f}%, restarted {sum(starts > 1 for _, _, starts in runs)}", flush=True)


def run_arrivals(threads):
    """An uplink at 60 kHz that arrives at points spread over the aid's starts on zero input."""
    print("Late uplink at 10 dB, 60 kHz of either sign with the matching drift: arrival symbol from 40 to 1,540 in "
          "steps of 60 (longest lock after the arrival and its case)")
    cases = []
    for rate in (256e3, 32e3, 8e3):
        for arrival in range(40, 1600, 60):
            for offset, drift in ((60e3, -1000.0), (-60e3, 1000.0)):
                for pattern in ("alternating", "random"):
                    cases.append((rate, offset, drift, 10.0, 300 + arrival, arrival + 3800, False, 0.5, 0.0, pattern,
                                  ((0, arrival),)))
    longest = {}
    with ProcessPoolExecutor(max_workers=threads) as pool:
        for result in pool.map(acquisition_case, cases, chunksize=2):
            case, points, residuals, starts, first = result[:5]
            arrival = case[10][0][1]
            after = None if first is None else first - arrival
            key = (case[0], case[9])
            if after is None or after > longest.get(key, (-1,))[0]:
                longest[key] = (99999 if after is None else after, arrival, case[1], starts)
    for (rate, pattern), (after, arrival, offset, starts) in sorted(longest.items()):
        print(f"  {rate / 1e3:g}k {pattern}: {len(cases) // 6} runs, longest {after} after an arrival at {arrival} "
              f"({offset / 1e3:+g} kHz, {starts} aid starts)", flush=True)


def snr_case(case):
    es_n0, seed = case
    rate = 32e3
    registers = dm.design_registers(rate)
    registers.aid_enable = False
    generator = dm.SignalGenerator(rate, es_n0_db=es_n0, noise_band=2.0, seed=seed)
    demodulator = dm.Demodulator(registers)
    trace = demodulator.run(generator, 256 * 12)
    estimates = np.array(trace.snr[2:]) / 256
    decibels = 10 * np.log10(np.maximum(estimates, 1e-3))
    slips = int(np.count_nonzero(np.diff(np.array(trace.carrier_lock[512:], dtype=int)) != 0))
    return es_n0, float(np.mean(decibels)), float(np.std(decibels)), generator.clipped / generator.index, slips


def run_snr(threads):
    print("SNR estimator (32 ksymbol/s, noise in twice the symbol rate, 256 outputs an estimate)")
    cases = [(es_n0, 50 + seed) for es_n0 in (3.0, 6.0, 10.0, 15.0, 20.0) for seed in range(2)]
    with ProcessPoolExecutor(max_workers=threads) as pool:
        for es_n0, mean, spread, clipped, changes in pool.map(snr_case, cases):
            print(f"  Es/N0 {es_n0:g} dB: estimate {mean:.2f} dB sd {spread:.2f} dB clipped {clipped:.3f} "
                  f"lock changes {changes}", flush=True)


REGISTER_ADDRESS = {
    "CTRL": 0x000, "CARRIER_FREQ": 0x001, "CIC_CONFIG": 0x002, "SYMBOL_STEP": 0x003,
    "MF_CONFIG": 0x004, "CARRIER_LOOP": 0x005, "TIMING_LOOP": 0x006, "AID_CONFIG": 0x007,
    "LOCK_CONFIG": 0x008, "SQUELCH_CONFIG": 0x009,
}

STIMULUS = {
    "direct_256k": dict(rate=256e3, offset=60e3, drift=-1000.0, es_n0=20.0, symbols=2000, allowance=1500),
    "direct_8k": dict(rate=8e3, offset=60e3, drift=-1000.0, es_n0=20.0, symbols=2000, allowance=1500),
    "edge_256k": dict(rate=256e3, offset=-60e3, drift=-1000.0, es_n0=10.0, symbols=3000, allowance=3000,
                      pattern="alternating"),
    "edge_100k": dict(rate=100e3, offset=60e3, drift=1000.0, es_n0=10.0, symbols=3000, allowance=3000,
                      pattern="alternating"),
    "edge_8k": dict(rate=8e3, offset=60e3, drift=1000.0, es_n0=10.0, symbols=3000, allowance=3000,
                    pattern="alternating"),
    "late_256k": dict(rate=256e3, offset=60e3, drift=-1000.0, es_n0=10.0, symbols=4500, allowance=4500,
                      absent=((0, 1500),)),
    "fade_8k": dict(rate=8e3, offset=40e3, drift=1000.0, es_n0=10.0, symbols=6000, allowance=6000,
                    absent=((2000, 3000),)),
}


def write_stimulus(name, folder):
    """Samples, register writes and the model's own run for the partition bench."""
    import os
    case = STIMULUS[name]
    os.makedirs(folder, exist_ok=True)
    registers = dm.design_registers(case["rate"])
    words = registers.words()
    with open(os.path.join(folder, "registers.hex"), "w") as output:
        for field in FIELDS[1:]:
            output.write(f"{REGISTER_ADDRESS[field]:03x} {words[field]:08x}\n")
        for index, tap in enumerate(registers.taps):
            output.write(f"{0x100 + index:03x} {tap & 0xFFFF:08x}\n")
        output.write(f"{REGISTER_ADDRESS['CTRL']:03x} {words['CTRL']:08x}\n")

    def generator():
        return dm.SignalGenerator(case["rate"], es_n0_db=case["es_n0"], offset=case["offset"],
                                  drift=case["drift"], timing_offset=0.3, seed=7,
                                  symbols=dm.data_pattern(case.get("pattern", "random")),
                                  absent=case.get("absent", ()))

    source = generator()
    samples = round(case["symbols"] * dm.SAMPLE_RATE / case["rate"])
    with open(os.path.join(folder, "samples.hex"), "w") as output:
        remaining = samples
        while remaining:
            count = min(remaining, 1 << 20)
            real, imag = source.take(count)
            lines = [f"{a & 0xFFF:03x} {b & 0xFFF:03x}" for a, b in zip(real.tolist(), imag.tolist())]
            output.write("\n".join(lines) + "\n")
            remaining -= count
    np.save(os.path.join(folder, "symbols.npy"), source.symbols)

    model_source = generator()
    trace = dm.Demodulator(registers).run(model_source, int(case["symbols"] * 0.98))
    first = dm.acquisition_symbol(trace)
    with open(os.path.join(folder, "case.txt"), "w") as output:
        output.write(f"samples {samples}\nallowance {case['allowance']}\nmodel_lock {first}\n"
                     f"rate {case['rate']}\noffset {case['offset']}\ndrift {case['drift']}\n")
    print(f"{name}: {samples} samples, model lock at symbol {first}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--skip-runs", action="store_true")
    parser.add_argument("--acquisition-only", action="store_true")
    parser.add_argument("--patterns", default=",".join(PATTERNS))
    parser.add_argument("--stimulus", choices=sorted(STIMULUS))
    parser.add_argument("--out", default="build/dsp_loops")
    parser.add_argument("--draws", type=int, default=0,
                        help="run only this many random draws at the envelope's edge for each rate and pattern")
    parser.add_argument("--arrivals", action="store_true", help="run only the sweep of a late uplink's arrival")
    arguments = parser.parse_args()
    if arguments.stimulus:
        write_stimulus(arguments.stimulus, f"{arguments.out}/{arguments.stimulus}")
        return 0
    if arguments.draws or arguments.arrivals:
        started = time.time()
        if arguments.draws:
            run_draws(arguments.threads, arguments.draws, arguments.patterns.split(","))
        if arguments.arrivals:
            run_arrivals(arguments.threads)
        print(f"Model time {time.time() - started:.0f} s")
        return 0
    print_registers()
    print_loops()
    if arguments.skip_runs:
        return 0
    started = time.time()
    if not arguments.acquisition_only:
        run_snr(arguments.threads)
        run_aid_gain(arguments.threads)
        run_pull_in(arguments.threads)
    run_acquisition(arguments.threads, arguments.seeds, arguments.patterns.split(","))
    print(f"Model time {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
