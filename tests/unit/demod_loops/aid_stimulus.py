#!/usr/bin/env python3
"""Stimulus and expected words for the acquisition aid's unit bench."""

import argparse
import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import demod_model as model  # noqa: E402

CIC_RATE = model.SAMPLE_RATE / 4
SYMBOL_RATE = 256e3
CARRIER_HERTZ = -2500.0
AMPLITUDE = 8192          # nominal level at the CIC output, R = 4
SATURATED = 40000         # clips both rails to 32767 and -32768
MF_SPAN = 32              # CIC samples summed by the stand-in matched filter
MF_SHIFT = 4
EVENTS = ("handover", "trial limit", "unlocked limit", "squelched windows", "window limit")


class Segment:
    """A stretch of CIC samples with its own signal and detector states."""

    def __init__(self, slots, offset=0.0, drift=0.0, amplitude=AMPLITUDE, data="ones", noise=0.0,
                 squelch=False, carrier_lock=False):
        self.slots = slots
        self.offset = offset
        self.drift = drift
        self.amplitude = amplitude
        self.data = data
        self.noise = noise
        self.squelch = squelch
        self.carrier_lock = carrier_lock


class AidHarness(model.Demodulator):
    """The model's aid and in-phase restart logic, driven one CIC sample at a time."""

    def __init__(self, registers, seed):
        super().__init__(registers)
        self.random = np.random.default_rng(seed)
        self.strobe_random = np.random.default_rng(seed + 1)
        self.index = 0
        self.nco_phase = 0.0
        self.signal_phase = 0.0
        self.recent = [(0, 0)] * MF_SPAN
        self.symbols = self.random.integers(0, 2, 1 << 14) * 2 - 1
        self.noise = np.zeros((0, 2))
        self.next_strobe = 17
        self.strobe_phase = 0
        self.events = []

    def stage(self):
        if not self.aid_active:
            return 0
        if self.aid_wide:
            return 1
        return 3 if self._aid_fine() else 2

    def strobe_gap(self):
        return int(self.strobe_random.integers(15, 20))

    def sample(self, segment, position):
        time = position / CIC_RATE
        self.signal_phase += 2 * math.pi * (segment.offset + segment.drift * time) / CIC_RATE
        self.nco_phase += 2 * math.pi * 16 * model.to_signed32(self.freq_word) / 2 ** 32
        symbol = int(self.index * SYMBOL_RATE / CIC_RATE)
        if segment.data == "alternating":
            data = 1 - 2 * (symbol & 1)
        elif segment.data == "random":
            data = int(self.symbols[symbol % len(self.symbols)])
        else:
            data = 1
        value = segment.amplitude * data * cmath.exp(1j * (self.signal_phase - self.nco_phase))
        if segment.noise:
            value += segment.noise * complex(*self.noise[position])
        real = max(-32768, min(32767, round(value.real)))
        imag = max(-32768, min(32767, round(value.imag)))
        return real, imag

    def run(self, segments, stimulus, expected):
        for number, segment in enumerate(segments):
            self.noise = self.random.standard_normal((segment.slots, 2)) if segment.noise else self.noise
            for position in range(segment.slots):
                self.squelch = segment.squelch
                self.carrier_lock = segment.carrier_lock
                real, imag = self.sample(segment, position)
                self.recent = self.recent[1:] + [(real, imag)]
                if self.aid_active:
                    starts = self.aid_starts
                    windows = self.aid_windows
                    self._aid(np.array([[real, imag]], dtype=np.int64))
                    if not self.aid_active:
                        self.events.append((self.index, "handover"))
                    elif self.aid_starts != starts:
                        limit = windows + 1 >= model.AID_WINDOW_LIMIT
                        self.events.append((self.index, "window limit" if limit else "squelched windows"))

                # in-phase outputs see the detectors as they stood before the output
                strobe = 0
                mf_i = mf_q = 0
                if self.index == self.next_strobe:
                    self.next_strobe += self.strobe_gap()
                    strobe = 1 + self.strobe_phase
                    self.strobe_phase ^= 1
                    mf_i = model.sat(sum(pair[0] for pair in self.recent) >> MF_SHIFT, 16)
                    mf_q = model.sat(sum(pair[1] for pair in self.recent) >> MF_SHIFT, 16)
                    if strobe == 1:
                        starts = self.aid_starts
                        trial = self.aid_trial
                        self._inphase(mf_i, mf_q)
                        if self.aid_starts != starts:
                            self.events.append((self.index, "trial limit" if trial else "unlocked limit"))
                stimulus.write(f"{real} {imag} {int(segment.squelch)} {int(segment.carrier_lock)} "
                               f"{strobe} {mf_i} {mf_q}\n")
                expected.write(f"{self.freq_word & model.MASK32:08x} {int(self.aid_active)} {self.stage()} "
                               f"{self.aid_starts} {number}\n")
                self.index += 1


def scenario():
    """Five aid starts: two handovers that end in restarts, a fade, a drift and a late handover."""
    tone = dict(noise=2500.0)
    return [
        # handover, no lock, restart after 512 outputs
        Segment(52000, offset=30e3, data="alternating", **tone),
        # saturated random data, handover, lock, squelch, restart after 2,048 outputs
        Segment(34000, offset=-45e3, amplitude=SATURATED, data="random"),
        Segment(7000, offset=-45e3, amplitude=SATURATED, data="random", carrier_lock=True),
        Segment(10000, offset=-45e3, data="random", squelch=True, **tone),
        Segment(72000, offset=-45e3, data="random", **tone),
        # wide stage, then zeros ending four windows squelched
        Segment(6000, offset=70e3, **tone),
        Segment(20000, amplitude=0, squelch=True),
        # a drift that the fine stage lags, restart after 16 windows
        Segment(76000, offset=-100e3, drift=30e6, data="alternating", **tone),
        # squelch over the sixth window's end, handover later
        Segment(26700, offset=10e3, **tone),
        Segment(600, offset=10e3, squelch=True, **tone),
        Segment(8000, offset=10e3, **tone),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    registers = model.design_registers(SYMBOL_RATE)
    registers.carrier_freq = model.frequency_word(CARRIER_HERTZ)
    harness = AidHarness(registers, arguments.seed)
    with open(os.path.join(arguments.out, "stimulus.txt"), "w") as stimulus, \
            open(os.path.join(arguments.out, "expected.txt"), "w") as expected:
        harness.run(scenario(), stimulus, expected)
    with open(os.path.join(arguments.out, "config.txt"), "w") as config:
        config.write(f"{registers.carrier_freq & model.MASK32:08x} {registers.carrier_kp} {registers.carrier_ki} "
                     f"{registers.aid_gain_shift} {registers.aid_handover} {harness.index}\n")
    for index, name in harness.events:
        print(f"sample {index}: {name}")
    print(f"{harness.index} samples, {harness.aid_starts} aid starts")

    # A model change that moves an event out of the run fails here rather than thinning the bench
    missing = set(EVENTS) - {name for _, name in harness.events}
    if missing:
        sys.exit(f"FAIL the stimulus no longer reaches: {', '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
