"""Fixed-point model of one demodulator channel and its test signal."""

import math
from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE = 35e6
CLOCK_RATE = 140e6
MASK32 = (1 << 32) - 1
INPUT_AMPLITUDE = 1024

# AID SCALING
AID_BLOCK = 16            # CIC samples between aid updates, and a fine-stage dump
AID_DUMP = 8              # CIC samples summed in a narrow-stage dump
AID_WIDE_BLOCKS = 512     # blocks spent in the wide stage
AID_WIDE_SCALE = 16       # block sum to frequency error, wide stage
AID_NARROW_SCALE = 23     # block sum to frequency error, narrow stage
AID_FINE_SCALE = 25       # block product to frequency error, fine stage
AID_FINE_LAG = 2          # blocks between the two dumps of a fine-stage product
AID_WINDOW_SHIFT = 8      # windows of 256 blocks after the wide stage
AID_NARROW_WINDOWS = 4    # windows in the narrow stage; the fine stage follows
AID_WINDOW_LIMIT = 16     # windows after which an aid without a handover starts again
AID_QUIET_WINDOWS = 4     # windows in a row ending squelched after which the aid starts again
AID_TRIAL_LIMIT = 512     # in-phase outputs without carrier lock after a handover, before the first lock
AID_UNLOCKED_LIMIT = 2048 # in-phase outputs in a row without carrier lock once locked
AID_DATA_GAIN = 0.66      # fine-stage gain of the alternating pattern against a tone

# LOCK AND SNR SCALING
LOCK_AVERAGE_SHIFT = 6
SNR_BLOCK_SHIFT = 8       # 256 in-phase outputs an estimate


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def frequency_word(hertz):
    return round(hertz * (1 << 32) / CLOCK_RATE)


def word_to_hertz(word):
    return to_signed32(word) * CLOCK_RATE / (1 << 32)


# REGISTERS

@dataclass
class Registers:
    ratio: int = 4
    cic_shift: int = 8
    symbol_step: int = 0
    tap_count: int = 32
    out_shift: int = 0
    symbol_shift: int = 0
    taps: list = field(default_factory=list)
    carrier_freq: int = 0
    carrier_kp: int = 0
    carrier_ki: int = 0
    timing_kp: int = 0
    timing_ki: int = 0
    aid_enable: bool = False
    aid_gain_shift: int = 0
    aid_handover: int = 0
    carrier_threshold: int = 0
    symbol_threshold: int = 0
    squelch_threshold: int = 0

    def words(self):
        return {
            "CTRL": 1 | (2 if self.aid_enable else 0),
            "CARRIER_FREQ": self.carrier_freq & MASK32,
            "CIC_CONFIG": self.ratio | (self.cic_shift << 16),
            "SYMBOL_STEP": self.symbol_step,
            "MF_CONFIG": self.tap_count | (self.out_shift << 16) | (self.symbol_shift << 24),
            "CARRIER_LOOP": self.carrier_kp | (self.carrier_ki << 8),
            "TIMING_LOOP": self.timing_kp | (self.timing_ki << 8),
            "AID_CONFIG": self.aid_gain_shift | (self.aid_handover << 16),
            "LOCK_CONFIG": self.carrier_threshold | (self.symbol_threshold << 16),
            "SQUELCH_CONFIG": self.squelch_threshold,
        }


def cic_ratio(symbol_rate):
    return min(4096, max(4, round(SAMPLE_RATE / (32 * symbol_rate))))


def cic_gain(ratio, shift):
    return ratio ** 4 / 2 ** shift


def carrier_shifts(symbol_rate, bandwidth):
    """Costas shifts for a loop noise bandwidth given as a fraction of the symbol rate."""
    damping = 0.707
    kp_total = 4 * damping * bandwidth / (damping + 1 / (4 * damping))
    ki_total = 4 * (bandwidth / (damping + 1 / (4 * damping))) ** 2
    radians_per_lsb = 2 * math.pi * (CLOCK_RATE / symbol_rate) / 2 ** 32
    detector = 8192
    kp = round(16 - math.log2(kp_total / (detector * radians_per_lsb)))
    ki = round(16 - math.log2(ki_total / (detector * radians_per_lsb)))
    return kp, ki


def timing_shifts(bandwidth):
    """Timing shifts for a loop noise bandwidth given as a fraction of the symbol rate."""
    damping = 0.707
    kp_total = 4 * damping * bandwidth / (damping + 1 / (4 * damping))
    ki_total = 4 * (bandwidth / (damping + 1 / (4 * damping))) ** 2
    # average detector gain 8192 per symbol of error, 32 CIC samples a symbol
    kp = round(1 - math.log2(kp_total))
    ki = round(1 - math.log2(ki_total))
    return kp, ki


def aid_error_per_hertz(symbol_rate, ratio, shift):
    """Scaled wide-stage block sum per hertz of residual at the nominal amplitude."""
    amplitude = INPUT_AMPLITUDE * cic_gain(ratio, shift)
    cic_rate = SAMPLE_RATE / ratio
    return AID_BLOCK * amplitude ** 2 * 2 * math.pi / cic_rate / 2 ** AID_WIDE_SCALE


def aid_gain_shift(symbol_rate, ratio, shift, bandwidth=0.0067):
    per_hertz = aid_error_per_hertz(symbol_rate, ratio, shift)
    lsb_hertz = CLOCK_RATE / 2 ** 32
    loop_gain = 4 * bandwidth * symbol_rate / (SAMPLE_RATE / ratio / AID_BLOCK)
    factor = loop_gain / (per_hertz * lsb_hertz)
    return round(8 - math.log2(factor))


def aid_handover(symbol_rate, ratio, shift, residual=0.015):
    """Fine-stage error of the alternating pattern, the least gain of any data, at the residual."""
    # A fine-stage product is (16 a)^2 sin(2 pi f 32 / cic_rate), 512 times a wide block's sum per hertz
    fine = aid_error_per_hertz(symbol_rate, ratio, shift) * 2 ** (AID_WIDE_SCALE + 9 - AID_FINE_SCALE)
    return min(0xFFFF, round(residual * symbol_rate * fine * AID_DATA_GAIN))


def design_registers(symbol_rate, subcarrier=0.0, acquisition=False):
    ratio = cic_ratio(symbol_rate)
    shift = math.ceil(4 * math.log2(ratio)) - 3
    per_symbol = SAMPLE_RATE / (ratio * symbol_rate)
    tap_count = min(256, round(per_symbol))
    gain = cic_gain(ratio, shift)
    tap = round(131072 / (gain * tap_count))
    direct = subcarrier == 0.0
    if acquisition:
        carrier_kp, carrier_ki = carrier_shifts(symbol_rate, 0.04)
        timing_kp, timing_ki = timing_shifts(0.04)
    else:
        carrier_kp, carrier_ki = carrier_shifts(symbol_rate, 0.03 if direct else 0.02)
        timing_kp, timing_ki = timing_shifts(0.01)
    return Registers(
        ratio=ratio,
        cic_shift=shift,
        symbol_step=round(2 ** 33 / per_symbol),
        tap_count=tap_count,
        out_shift=14,
        symbol_shift=7,
        taps=[tap] * tap_count,
        carrier_freq=frequency_word(subcarrier),
        carrier_kp=carrier_kp,
        carrier_ki=carrier_ki,
        timing_kp=timing_kp,
        timing_ki=timing_ki,
        aid_enable=direct and not acquisition,
        aid_gain_shift=aid_gain_shift(symbol_rate, ratio, shift) if direct else 0,
        aid_handover=aid_handover(symbol_rate, ratio, shift) if direct else 0,
        carrier_threshold=384,
        symbol_threshold=192,
        squelch_threshold=256,
    )


# SIGNAL GENERATOR

class SignalGenerator:
    """BPSK at complex baseband, 12-bit samples at 35 MS/s with AWGN.

    ``absent`` lists (first, end) symbol spans without signal, in which the
    noise goes on: an uplink that arrives late, or a fade.
    """

    def __init__(self, symbol_rate, es_n0_db=None, offset=0.0, drift=0.0, subcarrier=0.0,
                 two_sided=False, phase=0.0, timing_offset=0.0, clock_ppm=0.0,
                 amplitude=INPUT_AMPLITUDE, noise_band=16.0, seed=1, symbols=None, absent=()):
        self.symbol_rate = symbol_rate * (1 + clock_ppm * 1e-6)
        self.offset = offset
        self.drift = drift
        self.subcarrier = subcarrier
        self.two_sided = two_sided
        self.phase = phase
        self.timing_offset = timing_offset
        self.amplitude = amplitude
        self.random = np.random.default_rng(seed)
        self.symbols = symbols
        self.absent = absent
        if self.symbols is None:
            self.symbols = self.random.integers(0, 2, 1 << 16) * 2 - 1
        self.index = 0
        self.clipped = 0
        self.noise_hold = max(1, round(SAMPLE_RATE / (2 * noise_band * symbol_rate)))
        self.noise_sigma = 0.0
        if es_n0_db is not None:
            n0 = amplitude ** 2 / (symbol_rate * 10 ** (es_n0_db / 10))
            self.noise_sigma = math.sqrt(n0 * SAMPLE_RATE / self.noise_hold / 2)
        self.noise_first = 0
        self.noise = np.zeros(0, dtype=complex)

    def symbol_at(self, index):
        return self.symbols[index % len(self.symbols)]

    def _noise(self, first, count):
        hold_first = first // self.noise_hold
        hold_last = (first + count - 1) // self.noise_hold
        if hold_first < self.noise_first:
            raise ValueError("noise requested out of order")
        keep = self.noise[hold_first - self.noise_first:]
        needed = hold_last + 1 - hold_first - len(keep)
        if needed > 0:
            fresh = self.random.standard_normal((2, needed))
            keep = np.concatenate((keep, self.noise_sigma * (fresh[0] + 1j * fresh[1])))
        self.noise = keep
        self.noise_first = hold_first
        index = np.arange(first, first + count) // self.noise_hold - hold_first
        return keep[index]

    def take(self, count):
        sample = np.arange(self.index, self.index + count)
        time = sample / SAMPLE_RATE
        symbol_index = np.floor(time * self.symbol_rate + self.timing_offset).astype(np.int64)
        data = self.symbols[symbol_index % len(self.symbols)]
        carrier = 2 * np.pi * (self.offset * time + 0.5 * self.drift * time ** 2) + self.phase
        if self.subcarrier and self.two_sided:
            signal = data * np.cos(2 * np.pi * self.subcarrier * time) * np.exp(1j * carrier)
        else:
            signal = data * np.exp(1j * (carrier + 2 * np.pi * self.subcarrier * time))
        signal = self.amplitude * signal
        for first, end in self.absent:
            signal = np.where((symbol_index >= first) & (symbol_index < end), 0, signal)
        if self.noise_sigma:
            signal = signal + self._noise(self.index, count)
        real = np.rint(signal.real)
        imag = np.rint(signal.imag)
        self.clipped += int(np.count_nonzero((np.abs(real) > 2047) | (np.abs(imag) > 2047)))
        self.index += count
        return (np.clip(real, -2048, 2047).astype(np.int64),
                np.clip(imag, -2048, 2047).astype(np.int64))

    def offset_at(self, time):
        return self.offset + self.drift * time


# DEMODULATOR

@dataclass
class Trace:
    time: list = field(default_factory=list)
    freq_word: list = field(default_factory=list)
    aid_active: list = field(default_factory=list)
    carrier_lock: list = field(default_factory=list)
    symbol_lock: list = field(default_factory=list)
    squelch: list = field(default_factory=list)
    mf_i: list = field(default_factory=list)
    mf_q: list = field(default_factory=list)
    symbol: list = field(default_factory=list)
    step: list = field(default_factory=list)
    snr: list = field(default_factory=list)
    snr_time: list = field(default_factory=list)
    least_spacing: int = 1 << 30


class LoopFilter:
    """PI filter shared by both loops: P + I with 16 fraction bits in the integrator."""

    def __init__(self, kp, ki):
        self.kp = kp
        self.ki = ki
        self.integrator = 0

    def update(self, error):
        self.integrator += (error << 32) >> self.ki
        return ((error << 16) >> self.kp) + (self.integrator >> 16)


class Demodulator:
    def __init__(self, registers):
        self.r = registers
        self.ratio = registers.ratio
        self.taps = np.array(registers.taps[:registers.tap_count], dtype=np.int64)

        # nco and cic
        self.phase = 0
        self.freq_word = registers.carrier_freq & MASK32
        self.integrators = [np.zeros(2, dtype=np.int64) for _ in range(4)]
        self.combs = [np.zeros(2, dtype=np.int64) for _ in range(4)]
        self.history = np.zeros((0, 2), dtype=np.int64)

        # timing
        self.timing_acc = 0
        self.timing_filter = LoopFilter(registers.timing_kp, registers.timing_ki)
        self.least_samples = max(1, math.ceil(256 / (4 * self.ratio)))
        self.step_limit = MASK32 // self.least_samples
        self.step = min(self.step_limit, max(1, registers.symbol_step))
        self.strobe_phase = 0
        self.samples_since_strobe = 0
        self.previous_inphase = None
        self.midphase = None

        # carrier
        self.carrier_filter = LoopFilter(registers.carrier_kp, registers.carrier_ki)
        self.aid_active = False
        self.aid_unlocked = 0
        self.aid_squelch_seen = True
        self.aid_starts = 0
        if registers.aid_enable:
            self._aid_start()

        # lock and snr
        self.carrier_average = 0
        self.symbol_average = 0
        self.energy_average = 0
        self.carrier_lock = False
        self.symbol_lock = False
        self.squelch = True
        self.snr_count = 0
        self.snr_m2 = 0
        self.snr_m4 = 0
        self.snr = 0
        self.snr_settled = False

    # front end

    def _front_end(self, generator, count):
        inputs = count * self.ratio
        sample_i, sample_q = generator.take(inputs)
        step4 = (4 * self.freq_word) & MASK32
        phase = (self.phase + step4 * np.arange(inputs, dtype=np.int64)) & MASK32
        self.phase = (self.phase + step4 * inputs) & MASK32
        angle = phase * (2 * np.pi / 2 ** 32)
        cosine = np.rint(2047 * np.cos(angle)).astype(np.int64)
        sine = np.rint(2047 * np.sin(angle)).astype(np.int64)
        mixed = np.stack(((sample_i * cosine + sample_q * sine) >> 11,
                          (sample_q * cosine - sample_i * sine) >> 11), axis=1)
        for stage in range(4):
            mixed = np.cumsum(mixed, axis=0) + self.integrators[stage]
            self.integrators[stage] = mixed[-1].copy()
        value = mixed[self.ratio - 1::self.ratio]
        for stage in range(4):
            delayed = np.vstack((self.combs[stage][None, :], value[:-1]))
            self.combs[stage] = value[-1].copy()
            value = value - delayed
        return np.clip(value >> self.r.cic_shift, -32768, 32767)

    # acquisition aid

    def _aid_start(self):
        self.aid_active = True
        self.aid_trial = False
        self.aid_starts += 1
        self.aid_blocks = 0
        self.aid_wide = True
        self.aid_acc = 0
        self.aid_sum = 0
        self.aid_count = 0
        self.aid_previous = np.zeros(2, dtype=np.int64)
        self.aid_dump = np.zeros(2, dtype=np.int64)
        self.aid_previous_dump = np.zeros(2, dtype=np.int64)
        self.aid_older_dump = np.zeros(2, dtype=np.int64)
        self.aid_window = 0
        self.aid_window_blocks = 0
        self.aid_last_window = 0
        self.aid_quiet_windows = 0
        self.aid_windows = 0
        self.freq_word = self.r.carrier_freq & MASK32

    def _aid_fine(self):
        return not self.aid_wide and self.aid_windows >= AID_NARROW_WINDOWS

    def _aid(self, samples):
        fine = self._aid_fine()
        if self.aid_wide:
            previous = np.vstack((self.aid_previous[None, :], samples[:-1]))
            cross = previous[:, 0] * samples[:, 1] - previous[:, 1] * samples[:, 0]
            self.aid_sum += int(cross.sum())
            self.aid_count += len(samples)
        else:
            dump = AID_BLOCK if fine else AID_DUMP
            for sample in samples:
                self.aid_dump += sample
                if (self.aid_count + 1) % dump == 0:
                    previous = self.aid_older_dump if fine else self.aid_previous_dump
                    cross = int(previous[0] * self.aid_dump[1] - previous[1] * self.aid_dump[0])
                    # The fine stage's dumps lie a symbol apart, so their dot
                    # product carries the sign of the data between them.
                    if fine and int(previous[0] * self.aid_dump[0] + previous[1] * self.aid_dump[1]) < 0:
                        cross = -cross
                    self.aid_sum += cross
                    self.aid_older_dump = self.aid_previous_dump.copy()
                    self.aid_previous_dump = self.aid_dump.copy()
                    self.aid_dump[:] = 0
                self.aid_count += 1
        self.aid_previous = samples[-1].copy()
        if self.aid_count < AID_BLOCK:
            return
        self.aid_count = 0
        if self.aid_wide:
            error = sat(self.aid_sum >> AID_WIDE_SCALE, 24)
            step = 24
        elif fine:
            error = sat(self.aid_sum >> AID_FINE_SCALE, 24)
            step = 23
        else:
            error = sat(self.aid_sum >> AID_NARROW_SCALE, 24)
            step = 25
        self.aid_sum = 0
        self.aid_acc += (error << step) >> self.r.aid_gain_shift
        self.freq_word = (self.r.carrier_freq + (self.aid_acc >> 16)) & MASK32
        if self.aid_wide:
            self.aid_blocks += 1
            if self.aid_blocks >= AID_WIDE_BLOCKS:
                self.aid_wide = False
                self.aid_previous_dump[:] = 0
                self.aid_older_dump[:] = 0
            return

        # The test takes whole windows, so a window's mean is not biased
        # toward zero.
        self.aid_window += error
        self.aid_window_blocks += 1
        if self.aid_window_blocks < 1 << AID_WINDOW_SHIFT:
            return
        self.aid_windows += 1
        pair = self.aid_window + self.aid_last_window
        self.aid_last_window = self.aid_window
        self.aid_window = 0
        self.aid_window_blocks = 0
        self.aid_quiet_windows = self.aid_quiet_windows + 1 if self.squelch else 0
        if self.aid_windows == AID_NARROW_WINDOWS:
            self.aid_previous_dump[:] = 0
            self.aid_older_dump[:] = 0
        if (self.aid_windows >= AID_NARROW_WINDOWS + 2 and not self.squelch
                and abs(pair) < self.r.aid_handover << (AID_WINDOW_SHIFT + 1)):
            self.aid_active = False
            self.aid_trial = True
            self.aid_unlocked = 0
            self.carrier_filter.integrator = self.aid_acc
        elif self.aid_windows >= AID_WINDOW_LIMIT or self.aid_quiet_windows >= AID_QUIET_WINDOWS:
            self._aid_start()

    # loops at each matched-filter output

    def _inphase(self, mf_i, mf_q):
        # After a handover the aid starts again on a run of outputs without
        # carrier lock, judged on the lock as it stood before this output,
        # and sooner while the handover has not yet given a lock. A release
        # of squelch starts the count again from the next output, so a
        # release at the output that reaches the limit does not hold the
        # start back.
        released = self.aid_squelch_seen and not self.squelch
        self.aid_squelch_seen = self.squelch
        if self.r.aid_enable and not self.aid_active:
            if self.carrier_lock:
                self.aid_trial = False
            limit = AID_TRIAL_LIMIT if self.aid_trial else AID_UNLOCKED_LIMIT
            if not self.carrier_lock and self.aid_unlocked + 1 >= limit:
                self._aid_start()
            else:
                self.aid_unlocked = 0 if self.carrier_lock or released else self.aid_unlocked + 1

        # costas
        if not self.aid_active:
            error = mf_q if mf_i >= 0 else sat(-mf_q, 16)
            correction = self.carrier_filter.update(error)
            self.freq_word = (self.r.carrier_freq + correction) & MASK32

        # timing
        if self.previous_inphase is not None and self.midphase is not None:
            error = 0
            for rail in range(2):
                before = self.previous_inphase[rail] >= 0
                after = (mf_i, mf_q)[rail] >= 0
                if before != after:
                    error += self.midphase[rail] if after else -self.midphase[rail]
            correction = self.timing_filter.update(error)
            self.step = min(self.step_limit, max(1, self.r.symbol_step + correction))
        self.previous_inphase = (mf_i, mf_q)

        # lock detectors
        counted = self.carrier_lock and self.symbol_lock
        inphase_energy = (mf_i * mf_i + mf_q * mf_q) >> 16
        difference = (mf_i * mf_i - mf_q * mf_q) >> 16
        self.carrier_average += difference - (self.carrier_average >> LOCK_AVERAGE_SHIFT)
        if self.midphase is not None:
            mid_energy = (self.midphase[0] ** 2 + self.midphase[1] ** 2) >> 16
            self.symbol_average += inphase_energy - mid_energy - (self.symbol_average >> LOCK_AVERAGE_SHIFT)
        self.energy_average += inphase_energy - (self.energy_average >> LOCK_AVERAGE_SHIFT)
        carrier = self.carrier_average >> LOCK_AVERAGE_SHIFT
        symbol = self.symbol_average >> LOCK_AVERAGE_SHIFT
        energy = self.energy_average >> LOCK_AVERAGE_SHIFT
        self.carrier_lock = _hysteresis(self.carrier_lock, carrier, self.r.carrier_threshold)
        self.symbol_lock = _hysteresis(self.symbol_lock, symbol, self.r.symbol_threshold)
        if self.squelch:
            self.squelch = energy < 2 * self.r.squelch_threshold
        else:
            self.squelch = energy < self.r.squelch_threshold

        # snr
        # An output counts when both locks were set before its own update. A
        # loss of lock at that update clears the estimator, which also
        # abandons the estimate of a window that the output completes.
        if not (self.carrier_lock and self.symbol_lock):
            self.snr_count = 0
            self.snr_m2 = 0
            self.snr_m4 = 0
            self.snr_settled = False
            self.snr = 0
            return False
        if not counted:
            return False
        power = (mf_i * mf_i + mf_q * mf_q) >> 12
        self.snr_m2 += power
        self.snr_m4 += power * power
        self.snr_count += 1
        if self.snr_count == 1 << SNR_BLOCK_SHIFT:
            estimate = snr_estimate(self.snr_m2 >> SNR_BLOCK_SHIFT, self.snr_m4 >> SNR_BLOCK_SHIFT)
            self.snr_count = 0
            self.snr_m2 = 0
            self.snr_m4 = 0

            # The first full window in lock holds the loops' settling and is dropped
            if not self.snr_settled:
                self.snr_settled = True
                return False
            self.snr = estimate
            return True
        return False

    def run(self, generator, symbols, trace=None):
        trace = trace or Trace()
        produced = 0
        while produced < symbols:
            to_strobe = -(-((1 << 32) - self.timing_acc) // self.step)
            count = to_strobe
            if self.aid_active:
                count = min(count, AID_BLOCK - self.aid_count)
            samples = self._front_end(generator, count)
            self.history = np.vstack((self.history[-300:], samples))
            self.timing_acc += count * self.step
            self.samples_since_strobe += count
            if self.aid_active:
                self._aid(samples)
            if count < to_strobe:
                continue
            self.timing_acc -= 1 << 32
            spacing = self.samples_since_strobe * 4 * self.ratio
            trace.least_spacing = min(trace.least_spacing, spacing)
            self.samples_since_strobe = 0
            window = self.history[-self.r.tap_count:]
            if len(window) < self.r.tap_count:
                window = np.vstack((np.zeros((self.r.tap_count - len(window), 2), dtype=np.int64), window))
            accumulator = self.taps @ window
            mf_i = sat(int(accumulator[0]) >> self.r.out_shift, 16)
            mf_q = sat(int(accumulator[1]) >> self.r.out_shift, 16)
            phase = self.strobe_phase
            self.strobe_phase ^= 1
            if phase == 1:
                self.midphase = (mf_i, mf_q)
                continue
            new_snr = self._inphase(mf_i, mf_q)
            produced += 1
            trace.time.append(generator.index / SAMPLE_RATE)
            trace.freq_word.append(self.freq_word)
            trace.aid_active.append(self.aid_active)
            trace.carrier_lock.append(self.carrier_lock)
            trace.symbol_lock.append(self.symbol_lock)
            trace.squelch.append(self.squelch)
            trace.mf_i.append(mf_i)
            trace.mf_q.append(mf_q)
            trace.symbol.append(sat(mf_i >> self.r.symbol_shift, 8))
            trace.step.append(self.step)
            if new_snr:
                trace.snr.append(self.snr)
                trace.snr_time.append(len(trace.time))
        return trace


def _hysteresis(locked, average, threshold):
    if locked:
        return average >= threshold // 2
    return average >= threshold


def isqrt_sequential(value):
    """Bit-serial square root as the estimator computes it, one result bit a step."""
    root = 0
    remainder = 0
    for position in range(19, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * position)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def snr_estimate(m2, m4):
    radicand = 2 * m2 * m2 - m4
    if radicand <= 0:
        return 0
    signal = isqrt_sequential(min(radicand, (1 << 40) - 1))
    noise = m2 - signal
    if noise <= 0 or (signal << 8) >= (noise << 16):
        return 0xFFFF
    return (signal << 8) // noise


# ANALYSIS HELPERS

def acquisition_symbol(trace, carrier_only=False):
    """First in-phase output from which carrier and symbol lock hold to the end of the run.

    Data without transitions never gives symbol lock, so for it only the
    carrier lock can be judged.
    """
    count = len(trace.time)
    last_bad = -1
    for index in range(count):
        if not (trace.carrier_lock[index] and (carrier_only or trace.symbol_lock[index])):
            last_bad = index
    return None if last_bad == count - 1 else last_bad + 1


def data_pattern(name):
    """Symbols of a named pattern, or None for the generator's own random data."""
    if name == "alternating":
        return np.tile(np.array([1, -1], dtype=np.int64), 1 << 15)
    if name == "ones":
        return np.ones(1 << 16, dtype=np.int64)
    return None


def symbol_errors(trace, generator, first):
    """Hard-decision errors after the given output, over both alignments and polarities."""
    decided = np.sign(np.array(trace.mf_i[first:]))
    decided[decided == 0] = 1
    if len(decided) < 8:
        return None, None
    best = None
    times = np.array(trace.time[first:])
    start = int(np.floor((times[0] - 0.5 / generator.symbol_rate) * generator.symbol_rate
                         + generator.timing_offset))
    for delay in range(-3, 4):
        index = np.arange(start + delay - 1, start + delay - 1 + len(decided))
        sent = generator.symbols[index % len(generator.symbols)]
        for polarity in (1, -1):
            errors = int(np.count_nonzero(decided != polarity * sent))
            if best is None or errors < best[0]:
                best = (errors, delay)
    return best
