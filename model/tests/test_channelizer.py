import re
from pathlib import Path

import numpy as np
import pytest

from model import channelizer as ch

RTL = Path(__file__).resolve().parents[2] / "rtl"
CYCLES = 3000
SETTLE = 200


def tone(m, offset, amplitude=25.0, phase=0.3, seed=0, cycles=CYCLES):
    """Converter lines of a dithered tone at subcarrier m plus offset channel spacings, same on all components."""
    rng = np.random.default_rng(seed)
    n = np.arange(cycles * ch.SAMPLES_PER_CYCLE)
    frequency = (m + offset) / 20
    x = amplitude * np.cos(2 * np.pi * frequency * n + phase) + rng.standard_normal(n.size)
    x = np.clip(np.round(x), -128, 127).astype(np.int64).reshape(cycles, ch.SAMPLES_PER_CYCLE)
    return np.stack([x, x, x], axis=1)


def lane_output(adc, lane):
    out = ch.channelize(adc)[SETTLE:, lane, 0]
    return out[:, 0] + 1j * out[:, 1]


def level_at(z, cycles_per_sample):
    c = np.arange(len(z))
    return np.abs(np.mean(z * np.exp(-2j * np.pi * cycles_per_sample * c)))


def width_of(module, name):
    text = (RTL / f"{module}.sv").read_text()
    return int(re.search(r"localparam int " + name + r"\s*=\s*(\d+);", text).group(1))


def fits(bound, width):
    return bound <= (1 << (width - 1)) - 1


def test_every_subcarrier_reaches_its_lane_with_gain_8_and_no_phase():
    for m in range(1, 9):
        z = lane_output(tone(m, 0.0, phase=0.7, seed=m), m - 1)
        envelope = np.mean(z)
        assert abs(envelope) == pytest.approx(8 * 25, rel=0.08), m
        assert np.angle(envelope * np.exp(-0.7j)) == pytest.approx(0, abs=0.05), m
        others = [abs(np.mean(lane_output(tone(m, 0.0, phase=0.7, seed=m), k))) for k in range(8) if k != m - 1]
        assert max(others) < 0.05 * abs(envelope), m


@pytest.mark.parametrize("m", range(2, 9))
def test_image_rejection_at_least_40_db(m):
    """DR-1: a tone in subcarrier m leaks into its image subcarrier 10 - m only at the mirrored offset."""
    image_lane = 10 - m - 1
    for offset in (-0.45, -0.25, -0.1, 0.1, 0.25, 0.45):
        adc = tone(m, offset, seed=int(100 * m + 1000 * (offset + 1)))
        wanted = level_at(lane_output(adc, m - 1), offset / 2)
        image = level_at(lane_output(adc, image_lane), -offset / 2)
        rejection = 20 * np.log10(wanted / image)
        print(f"subcarrier {m} offset {offset:+.2f}: image rejection {rejection:.1f} dB")
        assert rejection >= 40.0, (m, offset, rejection)


def test_passband_flatness_of_every_subcarrier():
    """Gain across each subcarrier relative to subcarrier 5, which sits at the half-band's centre."""
    offsets = np.linspace(-0.5, 0.5, 11)
    reference = [level_at(lane_output(tone(5, d, seed=7), 4), d / 2) for d in offsets]
    limits = {1: 1.1}
    for m in range(1, 9):
        gains = [level_at(lane_output(tone(m, d, seed=7), m - 1), d / 2) for d in offsets]
        ratio = 20 * np.log10(np.array(gains) / np.array(reference))
        spread = ratio.max() - ratio.min()
        print(f"subcarrier {m}: {ratio.min():+.2f} to {ratio.max():+.2f} dB against subcarrier 5")
        assert spread <= limits.get(m, 0.25), (m, spread)


def test_half_band_meets_its_mask_and_has_unit_dc_gain():
    q = np.array(ch.HALF_BAND) / 2 ** (ch.HALF_BAND_SHIFT + 1)
    k = 2 * np.arange(1, len(q) + 1) - 1

    def amplitude(f):
        return 0.5 + 2 * np.cos(2 * np.pi * np.outer(f, k)) @ q

    assert amplitude(np.array([0.0]))[0] == 1.0
    assert np.max(np.abs(amplitude(np.linspace(0.325, 0.5, 2000)))) <= 0.01
    passband = amplitude(np.linspace(0, 0.225, 2000))
    assert np.max(np.abs(20 * np.log10(passband))) <= 0.6


def test_negating_minus_128_saturates():
    adc = np.full((8, 3, 10), -128, np.int64)
    mixed = ch.mix(adc[:, 0], ch.cycle_parity(8))
    assert mixed.min() == -128
    assert mixed.max() == 127
    assert set(np.unique(mixed)) == {-128, 127}


def test_full_scale_input_saturates_the_output_without_wrapping():
    for m in range(1, 9):
        adc = tone(m, 0.2, amplitude=127, seed=m)
        out = ch.channelize(adc)[SETTLE:, m - 1, 0]
        assert out.max() == ch.OUTPUT_LIMIT
        assert out.min() == -ch.OUTPUT_LIMIT
        # Without a wrap the saturated envelope keeps its sign: compare with a half-scale copy
        small = ch.channelize(tone(m, 0.2, amplitude=20, seed=m))[SETTLE:, m - 1, 0]
        agree = np.sign(out) == np.sign(small)
        assert agree[np.abs(small) > 20].all()


def test_word_widths_hold_the_worst_case():
    """Word growth: each stage's bound is the sum of absolute weights times the input bound."""
    mixed_bound = 128
    quadrature_bound = (sum(abs(c) for c in ch.HALF_BAND) * 2 * mixed_bound + 512) >> ch.HALF_BAND_SHIFT
    half_band_bound = max(quadrature_bound, mixed_bound)
    assert fits(half_band_bound, 10)
    prototype = np.array(ch.PROTOTYPE)
    older = max(abs(prototype[r + 10]) + abs(prototype[r + 20]) for r in range(10)) * half_band_bound
    branch_sum = max(sum(abs(prototype[r + 10 * k]) for k in range(3)) for r in range(10)) * half_band_bound + 32
    assert fits(older, width_of("pfb", "PARTIAL_WIDTH"))
    assert fits(branch_sum, width_of("pfb", "PARTIAL_WIDTH"))
    branch = branch_sum >> ch.PROTOTYPE_SHIFT
    assert fits(branch, width_of("pfb", "BRANCH_WIDTH"))
    pair = 2 * branch
    assert fits(pair, width_of("pfb", "PAIR_WIDTH"))
    term = 4 * pair
    assert fits(term, width_of("pfb", "TERM_WIDTH"))
    real_part = ((4 * pair + term) * 64 + ch.DFT_HALF_DIFFERENCE * term + 32)
    imag_part = (ch.DFT_SIN_1 + ch.DFT_SIN_2) * 2 * pair + 32
    assert fits(real_part, width_of("dft10", "PRODUCT_WIDTH"))
    assert fits(imag_part, width_of("dft10", "PRODUCT_WIDTH"))
    assert fits(real_part >> 6, width_of("dft10", "PART_WIDTH"))
    assert fits(imag_part >> 6, width_of("dft10", "PART_WIDTH"))
    bin_sum = (real_part >> 6) + (imag_part >> 6) + 4
    assert fits(bin_sum, width_of("dft10", "SUM_WIDTH"))
    assert fits(bin_sum >> 3, width_of("dft10", "BIN_WIDTH"))
