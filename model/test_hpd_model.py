# ------------------------------------------------------------------
# test_hpd_model.py : unit tests of the reference model
# ------------------------------------------------------------------
import random

import pytest

import hpd_model as hpd

# ------------------------------------------------------------------
# Quarter-wave table
# ------------------------------------------------------------------

def test_table_entries():
    assert len(hpd.QUARTER_TABLE) == 64
    assert hpd.QUARTER_TABLE[0] == 402
    assert hpd.QUARTER_TABLE[20] == 15800
    assert hpd.QUARTER_TABLE[31] == 22884
    assert hpd.QUARTER_TABLE[32] == 23452
    assert hpd.QUARTER_TABLE[43] == 28706
    assert hpd.QUARTER_TABLE[63] == 32765
    assert all(0 < t < 1 << 15 for t in hpd.QUARTER_TABLE)
    assert list(hpd.QUARTER_TABLE) == sorted(hpd.QUARTER_TABLE)


def test_table_quadrants():
    assert hpd.sin8(0) == 402
    assert hpd.sin8(63) == 32765
    assert hpd.sin8(64) == 32765
    assert hpd.sin8(127) == 402
    assert hpd.sin8(128) == -402
    assert hpd.sin8(191) == -32765
    assert hpd.sin8(255) == -402
    assert hpd.cos8(0) == 32765
    assert hpd.cos8(64) == -402


def test_table_symmetry():
    for p in range(256):
        assert hpd.sin8(p) == -hpd.sin8(p + 128)
        assert hpd.sin8(p) == hpd.sin8(127 - p)
        assert hpd.cos8(p) == hpd.sin8(p + 64)
        assert hpd.cos8(p) == hpd.cos8(255 - p)
        magnitude = hpd.sin8(p) ** 2 + hpd.cos8(p) ** 2
        assert abs(magnitude - 32767 ** 2) < 2 * 32767


def test_phase_wraps():
    assert hpd.lane_offset(40, 1966) == 13104
    assert hpd.lane_offset(40, 0xFFFF) == (40 * 0xFFFF) & 0xFFFF
    assert hpd.lane_phase(0, 0x0010, 0, 0x0020) == 0xFFF0
    assert hpd.lane_phase(3, 0xF000, 0x1000, 0) == 0x2000


# ------------------------------------------------------------------
# Rebuild
# ------------------------------------------------------------------

def test_rebuild_hand_worked():
    # 8192*16384 + 4096*8192 = 167772160, >> 15 = 5120
    assert hpd.rebuild_sample(1000, 16384, -8192, 8192, 4096) == 6120
    assert hpd.rebuild_sample(1000, 1, 0, -1, 0) == 999
    assert hpd.rebuild_sample(1000, 0, 1, 0, 1) == 999
    assert hpd.rebuild_sample(-5, 0, 0, 32767, -32768) == -5


def test_rebuild_saturation():
    assert hpd.rebuild_sample(32000, 32767, 0, 32767, 0) == 32767
    assert hpd.rebuild_sample(-32000, 32767, 0, -32768, 0) == -32768
    assert hpd.rebuild_sample(32767, 0, 0, 0, 0) == 32767
    # largest product magnitude: 2^30 + 32768*32767, still a 33-bit value
    assert hpd.rebuild_sample(0, -32768, 32767, -32768, -32768) == 32767
    assert hpd.rebuild_sample(0, -32768, -32768, -32768, 32767) == 32767
    assert hpd.rebuild_sample(-32768, 32767, -32768, -32768, -32768) == -32768


def test_wave_packing():
    samples = [(n * 37 - 4000) for n in range(256)]
    samples[0] = -1
    words = hpd.pack_wave_words(samples)
    assert len(words) == 64
    assert words[0] & 0xFFFF == 0xFFFF
    assert (words[1] >> 16) & 0xFFFF == hpd.to_unsigned(5 * 37 - 4000, 16)
    assert hpd.unpack_wave_words(words) == samples
    assert hpd.pack_wave_words([1, 2, 3, 4] + [0] * 252)[0] == 0x0004000300020001
    assert hpd.wave_sram_location(5, 10) == (1, 74)
    assert hpd.wave_sram_location(27, 63) == (0, 255)


def test_template_words():
    word = hpd.pack_template(-2, 0x1234, -32768)
    assert word == 0x8000_1234_FFFE
    assert hpd.unpack_template(word) == (-2, 0x1234, -32768)
    assert hpd.template_bus_words(-2, 0x1234, -32768) == (0x1234FFFE, 0x8000)
    assert hpd.template_bus_address(1, 255, 1) == 0x1FFC
    assert hpd.template_bus_address(0, 3, 0) == 0x1018


def test_coefficient_words():
    assert hpd.pack_coef(-1, 2) == 0x0002FFFF
    assert hpd.unpack_coef(0x8000_7FFF) == (32767, -32768)
    assert hpd.coef_bus_address(3, 15, 31) == 0x27FC
    assert hpd.coef_bus_address(0, 0, 1) == 0x2004
    assert hpd.coef_sram_address(5, 3) == (21, 32)
    assert hpd.coef_sram_address(15, 14) == (63, 0)


# ------------------------------------------------------------------
# Capture and demodulation
# ------------------------------------------------------------------

def test_capture_packing():
    lane0 = [(-1 if n == 0 else n) for n in range(256)]
    lane1 = [-2048 + n for n in range(256)]
    words = hpd.pack_capture_words(lane0, lane1)
    assert len(words) == 256
    assert words[0] == 0x001FFF
    assert words[128] == (0x801 << 12) | 0x800
    assert all(w >> 24 == 0 for w in words)
    assert hpd.unpack_capture_words(words) == (lane0, lane1)


def test_demodulate_hand_worked():
    single = [100] + [0] * 255
    # cos8(0) = 32765, sin8(0) = 402: 3276500 >> 16 = 49, -40200 >> 16 = -1
    assert hpd.demodulate(single, 0, 5243, 0) == (49, -1)
    second = [0, 1000] + [0] * 254
    # phase 5243 gives p8 = 20: cos8 = T[43] = 28706, sin8 = T[20] = 15800
    assert hpd.demodulate(second, 0, 5243, 0) == (438, -242)
    # an offset of one step moves sample 1 to phase 0
    assert hpd.demodulate(second, 0, 5243, 5243) == (499, -7)


def test_demodulate_saturation():
    assert hpd.demodulate([2047] * 256, 0, 0, 0) == (32767, -3215)
    assert hpd.demodulate([-2048] * 256, 0, 0, 0) == (-32768, 3216)
    assert hpd.demodulate([2047] * 256, 0x4000, 0, 0) == (-3215, -32768)


@pytest.mark.parametrize("seed", range(8))
def test_mac_lane_equivalence(seed):
    rng = random.Random(seed)
    samples = [rng.randint(-2048, 2047) for _ in range(256)]
    phase = rng.randrange(65536)
    step = rng.randrange(65536)
    offset = rng.randrange(65536)
    assert hpd.demodulate(samples, phase, step, offset, 1) == hpd.demodulate(samples, phase, step, offset, 2)


def test_power_and_convergence():
    assert hpd.harmonic_power((-32768, -32768)) == 1 << 31
    assert hpd.is_converged((3, 4), 26)
    assert not hpd.is_converged((3, 4), 25)
    assert not hpd.is_converged((0, 0), 0)


# ------------------------------------------------------------------
# Update
# ------------------------------------------------------------------

def test_update_hand_worked():
    # sum_i = 1638400 - 409600 = 1228800 >> 15 = 37, sum_q = 1638400 >> 15 = 50
    assert hpd.update((1000, -2000), (100, 50), (16384, 8192)) == (963, -2050)
    assert hpd.update((10, 10), (-1, 0), (1, 0)) == (11, 10)
    assert hpd.update((10, 10), (0, 0), (32767, -32768)) == (10, 10)


def test_update_saturation():
    assert hpd.update((-32000, 32000), (32767, -32768), (32767, 0)) == (-32768, 32767)
    assert hpd.update((32767, -32768), (-32768, 32767), (32767, 0)) == (32767, -32768)
    # sum_q reaches 2^31, the top of the 33-bit range
    assert hpd.update((0, 0), (-32768, -32768), (-32768, -32768)) == (0, -32768)
    assert hpd.update((0, 0), (-32768, 32767), (-32768, -32768)) == (-32768, -1)


# ------------------------------------------------------------------
# Driver and closed loop
# ------------------------------------------------------------------

def test_driver():
    driver = hpd.Driver(linear=4096, square=0)
    assert driver.adc(16) == 1
    assert driver.adc(-16) == -1
    assert driver.adc(32767) == 2047
    assert driver.adc(0, -3) == -3
    assert hpd.Driver(linear=8192, square=0).adc(32767) == 2047
    assert hpd.Driver(linear=8192, square=0).adc(-32768) == -2048
    # square law: 16384^2 >> 15 = 8192, 65536 * 8192 >> 16 = 8192 then saturates
    assert hpd.Driver(linear=0, square=65536).adc(16384) == 2047
    assert hpd.Driver(linear=0, square=256).adc(16384) == 32


def test_noise_range():
    values = {hpd.noise(p, k, f, i) for p in range(4) for k in range(2) for f in range(3) for i in range(-5, 300)}
    assert values == set(range(-3, 4))


def test_bench_timing():
    timing = hpd.BenchTiming()
    assert timing.core_edge(0) == 3750
    assert timing.core_edge_at(3750) == 0
    assert timing.core_edge_at(11249) == 0
    assert timing.first_fall_after(0, 3750) == 10600
    assert timing.first_fall_after(3, 3750) == 5600
    assert timing.first_fall_after(0, 10600) == 30600


def test_held_sample():
    timing = hpd.BenchTiming()
    wave = list(range(1, 257))
    # strobe at edge 0: sample 0 from edge 8 on
    assert hpd.held_sample(wave, 0, timing.core_edge(8) - 1, timing) == 0
    assert hpd.held_sample(wave, 0, timing.core_edge(8), timing) == 1
    assert hpd.held_sample(wave, 0, timing.core_edge(263) + 100, timing) == 256
    assert hpd.held_sample(wave, 0, timing.core_edge(264), timing) == 0


def _loop_template():
    import math
    template = []
    for n in range(256):
        window = math.sin(math.pi * (n + 0.5) / 256) ** 2
        base = round(20000 * window * math.sin(2 * math.pi * 0.015 * n))
        harm_i = round(30000 * window * window * math.cos(2 * math.pi * 0.03 * n))
        harm_q = round(30000 * window * window * math.sin(2 * math.pi * 0.03 * n))
        template.append((base, harm_i, harm_q))
    return template


def test_closed_loop_converges():
    template = _loop_template()
    strobes = [0, 40]
    probe = hpd.LoopConfig(step_mon=5243, step_core=1966, phase_start=0, gain=(0, 0), tissue=0)

    def amp(coef):
        return complex(*hpd.closed_loop_firing(template, [coef, coef], strobes, 0, 0, probe, 5).lanes[0].amp)

    slope = (amp((2000, 0)) - amp((0, 0))) / 2000
    gain = 0.5 / slope * 32768
    config = hpd.LoopConfig(5243, 1966, 0, (round(gain.real), round(gain.imag)), 0)
    history = hpd.closed_loop(template, [(0, 0), (0, 0)], strobes, 0, [config] * 6, 5)
    powers = [[hpd.harmonic_power(lane.amp) for lane in firing.lanes] for firing in history]
    for k in range(2):
        assert powers[-1][k] < powers[0][k] / 20
    assert history[1].waves[0] == hpd.rebuild(template, history[0].lanes[0].coef)


def test_loop_results_offsets():
    rng = random.Random(3)
    adc = [[rng.randint(-100, 100) for _ in range(280)] for _ in range(2)]
    config = hpd.LoopConfig(5243, 1966, 1234, (1000, -2000), 1 << 20)
    late = hpd.loop_results(adc, [100, 140], [(0, 0), (0, 0)], config, 3)
    assert late[0].amp == hpd.demodulate(adc[0][3:259], 1234, 5243, 0)
    assert late[1].amp == hpd.demodulate(adc[1][3:259], 1234, 5243, (40 * 1966) & 0xFFFF)
    early = hpd.loop_results(adc, [140, 100], [(0, 0), (0, 0)], config, 3)
    assert early[0].amp == hpd.demodulate(adc[0][3:259], 1234, 5243, (40 * 1966) & 0xFFFF)
    assert early[1].amp == hpd.demodulate(adc[1][3:259], 1234, 5243, 0)
