# ------------------------------------------------------------------
# hpd_model.py : bit-exact reference of the predistorter arithmetic
# ------------------------------------------------------------------
import math
from dataclasses import dataclass, field

SAMPLES = 256
WAVE_WORDS = 64
CAPTURE_WORDS = 256
LANE_WORDS = 128
ELEMENTS = 32
PARTITIONS = 4
PART_ELEMENTS = 8
SETUPS = 16

# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ------------------------------------------------------------------
# Reference oscillator
# ------------------------------------------------------------------

def round_half_away(x):
    if x >= 0:
        return int(math.floor(x + 0.5))
    return -int(math.floor(-x + 0.5))


QUARTER_TABLE = tuple(round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 256))
                      for i in range(64))


def sin8(p8):
    p8 &= 0xFF
    quadrant = p8 >> 6
    index = p8 & 0x3F
    if quadrant == 0:
        return QUARTER_TABLE[index]
    if quadrant == 1:
        return QUARTER_TABLE[63 - index]
    if quadrant == 2:
        return -QUARTER_TABLE[index]
    return -QUARTER_TABLE[63 - index]


def cos8(p8):
    return sin8((p8 + 64) & 0xFF)


def lane_offset(strobe_delay, step_core):
    """Phase offset of a lane whose strobe came strobe_delay cycles after the capture start strobe."""
    return (strobe_delay * step_core) & 0xFFFF


def lane_phase(n, phase_start, step_mon, offset):
    return (phase_start - offset + n * step_mon) & 0xFFFF


# ------------------------------------------------------------------
# Template and coefficient words
# ------------------------------------------------------------------

def pack_template(base, harm_i, harm_q):
    return (to_unsigned(harm_q, 16) << 32) | (to_unsigned(harm_i, 16) << 16) | to_unsigned(base, 16)


def unpack_template(word):
    return to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 16)


def template_bus_words(base, harm_i, harm_q):
    """The two 32-bit register words of one template sample: {harm_i, base} and {0, harm_q}."""
    return ((to_unsigned(harm_i, 16) << 16) | to_unsigned(base, 16), to_unsigned(harm_q, 16))


def template_bus_address(shape, index, upper):
    return 0x1000 | (shape << 11) | (index << 3) | (upper << 2)


def pack_coef(c_i, c_q):
    return (to_unsigned(c_q, 16) << 16) | to_unsigned(c_i, 16)


def unpack_coef(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def coef_sram_address(setup, element):
    """Word address and bit offset of an element's coefficient in its partition's coefficient SRAM."""
    local = element % PART_ELEMENTS
    return setup * 4 + local // 2, 32 * (local % 2)


def coef_bus_address(partition, setup, element):
    return 0x2000 | (partition << 9) | (setup << 5) | ((element % PART_ELEMENTS) << 2)


def capture_bus_address(partition, word):
    return 0x4000 | (partition << 10) | (word << 2)


# ------------------------------------------------------------------
# Rebuild
# ------------------------------------------------------------------

def rebuild_sample(base, harm_i, harm_q, c_i, c_q):
    product = c_i * harm_i - c_q * harm_q
    assert fits_signed(product, 33)
    return saturate(base + (product >> 15), 16)


def rebuild(template, coef):
    """template: 256 (base, harm_i, harm_q) tuples; coef: (c_i, c_q)."""
    c_i, c_q = coef
    return [rebuild_sample(base, harm_i, harm_q, c_i, c_q) for base, harm_i, harm_q in template]


def pack_wave_words(samples):
    words = []
    for m in range(WAVE_WORDS):
        word = 0
        for j in range(4):
            word |= to_unsigned(samples[4 * m + j], 16) << (16 * j)
        words.append(word)
    return words


def unpack_wave_words(words):
    return [to_signed(words[n // 4] >> (16 * (n % 4)), 16) for n in range(SAMPLES)]


def wave_sram_location(element, m):
    """SRAM (0: u_wave0, 1: u_wave1) and word address of word m of an element."""
    local = element % PART_ELEMENTS
    return local // 4, (local % 4) * 64 + m


# ------------------------------------------------------------------
# Capture and demodulation
# ------------------------------------------------------------------

def pack_capture_words(lane0, lane1):
    words = []
    for lane in (lane0, lane1):
        for m in range(LANE_WORDS):
            words.append((to_unsigned(lane[2 * m + 1], 12) << 12) | to_unsigned(lane[2 * m], 12))
    return words


def unpack_capture_words(words):
    lanes = ([], [])
    for k in range(2):
        for m in range(LANE_WORDS):
            word = words[k * LANE_WORDS + m]
            lanes[k].append(to_signed(word, 12))
            lanes[k].append(to_signed(word >> 12, 12))
    return lanes


def demodulate(samples, phase_start, step_mon, offset, mac_lanes=2):
    """Complex second-harmonic amplitude of 256 captured samples, as (amp_i, amp_q)."""
    assert len(samples) == SAMPLES
    assert mac_lanes in (1, 2)
    accumulators = [[0, 0] for _ in range(mac_lanes)]
    for n, x in enumerate(samples):
        assert fits_signed(x, 12)
        p8 = lane_phase(n, phase_start, step_mon, offset) >> 8
        lane = accumulators[n % mac_lanes]
        lane[0] += x * cos8(p8)
        lane[1] -= x * sin8(p8)
    acc_i = sum(lane[0] for lane in accumulators)
    acc_q = sum(lane[1] for lane in accumulators)
    assert fits_signed(acc_i, 36) and fits_signed(acc_q, 36)
    return saturate(acc_i >> 16, 16), saturate(acc_q >> 16, 16)


def harmonic_power(amp):
    amp_i, amp_q = amp
    return amp_i * amp_i + amp_q * amp_q


def is_converged(amp, tissue):
    return harmonic_power(amp) < tissue


def pack_amp(amp):
    return pack_coef(amp[0], amp[1])


# ------------------------------------------------------------------
# Update
# ------------------------------------------------------------------

def update(coef, amp, gain):
    """New coefficient c - g * amp, each part saturated to Q1.15."""
    c_i, c_q = coef
    amp_i, amp_q = amp
    g_i, g_q = gain
    sum_i = g_i * amp_i - g_q * amp_q
    sum_q = g_i * amp_q + g_q * amp_i
    assert fits_signed(sum_i, 33) and fits_signed(sum_q, 33)
    return saturate(c_i - (sum_i >> 15), 16), saturate(c_q - (sum_q >> 15), 16)


# ------------------------------------------------------------------
# Testbench timing and driver model
# ------------------------------------------------------------------

@dataclass(frozen=True)
class BenchTiming:
    """Clock edges as the testbench makes them, in picoseconds."""
    core_period: int = 7500
    core_first_rise: int = 3750
    mon_period: int = 20000
    mon_first_rise: tuple = (600, 5600, 10600, 15600)

    def core_edge(self, k):
        return self.core_first_rise + k * self.core_period

    def core_edge_at(self, t):
        """Index of the last clk_core rising edge at or before time t."""
        return (t - self.core_first_rise) // self.core_period

    def first_fall_after(self, partition, t):
        fall = self.mon_first_rise[partition] + self.mon_period // 2
        return t + 1 + (fall - t - 1) % self.mon_period


@dataclass(frozen=True)
class Driver:
    """Transmit driver and monitor ADC: gain, square-law term, 12-bit saturation."""
    linear: int = 3800
    square: int = 700

    def adc(self, w, noise=0):
        v = self.linear * w + self.square * ((w * w) >> 15)
        return saturate((v >> 16) + noise, 12)


def noise(partition, lane, firing, index):
    """ADC noise of -3..3 codes; a 32-bit hash that the testbench repeats."""
    h = (to_unsigned(index, 32) * 0x9E3779B1 + partition * 0x85EBCA77 + lane * 0xC2B2AE3D
         + firing * 0x27D4EB2F) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    return (h >> 16) % 7 - 3


def held_sample(wave, strobe_edge, t, timing):
    """wave_out of an element at time t after a strobe first sampled at clk_core edge strobe_edge."""
    n = timing.core_edge_at(t) - (strobe_edge + 8)
    if 0 <= n < SAMPLES:
        return wave[n]
    return 0


def adc_sequence(waves, strobe_edges, partition, firing, count, timing, driver):
    """ADC codes of both lanes at the falling edges after the capture start strobe.

    waves and strobe_edges hold one entry per lane. Index i is the i-th falling edge
    of clk_mon after the capture start strobe's clk_core edge; the driver sampled
    wave_out at the rising edge half a period before it.
    """
    reference = min(strobe_edges)
    first_fall = timing.first_fall_after(partition, timing.core_edge(reference))
    lanes = []
    for k in range(2):
        codes = []
        for i in range(count):
            rise = first_fall + i * timing.mon_period - timing.mon_period // 2
            w = held_sample(waves[k], strobe_edges[k], rise, timing)
            codes.append(driver.adc(w, noise(partition, k, firing, i)))
        lanes.append(codes)
    return lanes


# ------------------------------------------------------------------
# Closed loop
# ------------------------------------------------------------------

@dataclass(frozen=True)
class LoopConfig:
    step_mon: int
    step_core: int
    phase_start: int
    gain: tuple
    tissue: int


@dataclass
class LaneResult:
    amp: tuple
    coef: tuple
    converged: bool


@dataclass
class FiringResult:
    waves: list
    adc: list
    lanes: list = field(default_factory=list)


def loop_results(adc, strobe_edges, coefs, config, j0, mac_lanes=2):
    """Amplitude, updated coefficient and convergence of both lanes for capture alignment j0."""
    reference = min(strobe_edges)
    results = []
    for k in range(2):
        offset = lane_offset(strobe_edges[k] - reference, config.step_core)
        amp = demodulate(adc[k][j0:j0 + SAMPLES], config.phase_start, config.step_mon, offset, mac_lanes)
        results.append(LaneResult(amp, update(coefs[k], amp, config.gain), is_converged(amp, config.tissue)))
    return results


def closed_loop_firing(template, coefs, strobe_edges, partition, firing, config, j0,
                       timing=BenchTiming(), driver=Driver(), count=SAMPLES + 24, mac_lanes=2):
    """One firing: rebuilt waveforms, ADC codes through the driver, amplitudes and new coefficients."""
    waves = [rebuild(template, c) for c in coefs]
    adc = adc_sequence(waves, strobe_edges, partition, firing, count, timing, driver)
    result = FiringResult(waves, adc)
    result.lanes = loop_results(adc, strobe_edges, coefs, config, j0, mac_lanes)
    return result


def closed_loop(template, coefs, strobe_edges, partition, configs, j0, first_firing=0,
                timing=BenchTiming(), driver=Driver(), count=SAMPLES + 24, mac_lanes=2):
    """Several firings in a row; configs holds one LoopConfig per firing."""
    history = []
    coefs = list(coefs)
    for f, config in enumerate(configs):
        result = closed_loop_firing(template, coefs, strobe_edges, partition, first_firing + f, config,
                                    j0, timing, driver, count, mac_lanes)
        history.append(result)
        coefs = [lane.coef for lane in result.lanes]
    return history
