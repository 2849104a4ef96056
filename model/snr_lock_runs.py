#!/usr/bin/env python3
"""SNR estimates of the release 1.3 and 1.4 window rules on the same model runs."""

import argparse
import math
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import demod_model as dm

WINDOW = 1 << dm.SNR_BLOCK_SHIFT


def windows(power, counted, locked, rule):
    """Estimates as (last output, dB) under one window rule.

    rule 1.3: windows from the restart, whatever the lock, the first dropped.
    rule 1.4: only outputs counted in lock, a partial window discarded at a
    loss of lock, no estimate from a window whose last output clears the
    lock, the first full window in lock dropped.
    rule kept: as 1.4, with the first full window in lock kept.
    """
    estimates = []
    count = 0
    sum_power = 0
    sum_square = 0
    settled = rule == "kept"
    for index, value in enumerate(power):
        if rule != "1.3" and not counted[index]:
            count = 0
            sum_power = 0
            sum_square = 0
            settled = rule == "kept"
            continue
        sum_power += value
        sum_square += value * value
        count += 1
        if count == WINDOW:
            estimate = dm.snr_estimate(sum_power >> dm.SNR_BLOCK_SHIFT, sum_square >> dm.SNR_BLOCK_SHIFT)
            count = 0
            sum_power = 0
            sum_square = 0
            if rule != "1.3" and not locked[index]:
                continue
            if not settled:
                settled = True
                continue
            estimates.append((index, 10 * math.log10(max(estimate, 1) / 256)))
    return estimates


def run_case(case):
    name, rate, offset, drift, es_n0, seed, symbols, acquisition, fade = case
    registers = dm.design_registers(rate, 0.0, acquisition)
    generator = dm.SignalGenerator(rate, es_n0_db=es_n0, offset=offset, drift=drift, timing_offset=0.3, seed=seed)
    demodulator = dm.Demodulator(registers)
    trace = dm.Trace()
    if fade:
        start, length = fade
        demodulator.run(generator, start, trace)
        amplitude = generator.amplitude
        generator.amplitude = 0
        demodulator.run(generator, length, trace)
        generator.amplitude = amplitude
        demodulator.run(generator, symbols - start - length, trace)
    else:
        demodulator.run(generator, symbols, trace)
    rail_i = np.array(trace.mf_i, dtype=np.int64)
    rail_q = np.array(trace.mf_q, dtype=np.int64)
    power = [int(value) for value in (rail_i * rail_i + rail_q * rail_q) >> 12]
    locked = [carrier and symbol for carrier, symbol in zip(trace.carrier_lock, trace.symbol_lock)]
    # An output counts on the lock decision of the output before it
    counted = [False] + locked[:-1]
    changes = [index for index in range(1, len(locked)) if locked[index] != locked[index - 1]]
    results = {rule: windows(power, counted, locked, rule) for rule in ("1.3", "1.4", "kept")}
    return case, changes, results


def cases():
    for es_n0 in (10.0, 15.0, 20.0):
        for seed in (7, 8):
            yield ("8k +60 kHz", 8e3, 60e3, -1000.0, es_n0, seed, 2600, False, None)
            yield ("8k -60 kHz", 8e3, -60e3, 1000.0, es_n0, seed, 2600, False, None)
    for es_n0 in (10.0, 20.0):
        yield ("32k +60 kHz", 32e3, 60e3, -1000.0, es_n0, 7, 2600, False, None)
        yield ("100k +60 kHz", 100e3, 60e3, -1000.0, es_n0, 7, 2600, False, None)
        yield ("256k +60 kHz", 256e3, 60e3, -1000.0, es_n0, 7, 2600, False, None)
        yield ("256k acquisition gains", 256e3, 0.0, 0.0, es_n0, 7, 2000, True, None)
    for length in (5, 20, 80, 160, 320):
        yield (f"256k fade of {length}", 256e3, 0.0, 0.0, 20.0, 7, 3000, False, (1100, length))
        yield (f"32k fade of {length}", 32e3, 0.0, 0.0, 20.0, 7, 3000, False, (1100, length))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    print("SNR estimates under the window rules of release 1.3, 1.4, and 1.4 with the first window in lock kept")
    print("(last output of each window: estimate in dB; lock changes at the outputs listed)")
    with ProcessPoolExecutor(max_workers=arguments.threads) as pool:
        for case, changes, results in pool.map(run_case, list(cases())):
            name, _, _, _, es_n0, seed, _, _, _ = case
            print(f"{name}, {es_n0:g} dB, seed {seed}: lock changes at {changes[:8]}")
            for rule, estimates in results.items():
                shown = " ".join(f"{index + 1}:{decibels:.2f}" for index, decibels in estimates[:6])
                print(f"    {rule:>4}: {shown}", flush=True)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
