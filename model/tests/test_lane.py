import numpy as np
import pytest

from model import lane as lane_model
from model.lane import (Lane, FEC_LABEL_MASK, FEC_LEVEL, GRAY_LEVEL, identity_taps, pack_tap_set, slice_rail,
                        unpack_tap_set, rotate_decision)

LEVEL_SCALE = 32


def qam_symbols(rng, count):
    levels = np.array([-3, -1, 1, 3])
    return levels[rng.integers(0, 4, (3, count))] + 1j * levels[rng.integers(0, 4, (3, count))]


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    denominator = 1 - (2 * rolloff * t) ** 2
    near_pole = np.abs(denominator) < 1e-9
    safe = np.where(near_pole, 1.0, denominator)
    shaped = pulse * np.cos(np.pi * rolloff * t) / safe
    return np.where(near_pole, np.pi / 4 * np.sinc(1 / (2 * rolloff)), shaped)


def lane_signal(rng, symbol_count, delay=0.0, phase=0.0, drift=0.0, noise=0.0, mixing=None, offset=0,
                rolloff=0.5):
    """Samples at two per symbol; symbol s is centred on sample 2 s + offset + delay."""
    symbols = qam_symbols(rng, symbol_count)
    if mixing is None:
        mixing = np.eye(3)
    sample_count = 2 * symbol_count + 8
    m = np.arange(sample_count)
    samples = np.zeros((3, sample_count), dtype=complex)
    for s in range(symbol_count):
        span = np.abs(m - (2 * s + offset)) < 24
        pulse = raised_cosine((m[span] - 2 * s - offset - delay) / 2, rolloff)
        samples[:, span] += symbols[:, s : s + 1] * pulse
    samples = mixing @ samples
    samples *= np.exp(1j * (phase + drift * m / 2))
    samples = samples * LEVEL_SCALE + noise * (rng.standard_normal(samples.shape) + 1j * rng.standard_normal(samples.shape))
    real = np.clip(np.round(samples.real), -256, 255)
    imag = np.clip(np.round(samples.imag), -256, 255)
    return symbols, [tuple(complex(real[j, k], imag[j, k]) for j in range(3)) for k in range(sample_count)]


def decision_bits(symbol_vector):
    """12-bit dec_data word of three transmitted symbols."""
    gray = {level: bits for bits, level in FEC_LEVEL.items()}
    word = 0
    for o, value in enumerate(symbol_vector):
        word |= (gray[int(value.real)] << (4 * o)) | (gray[int(value.imag)] << (4 * o + 2))
    return word


def run(lane, samples, phase_index=0):
    lane.core_reset(phase_index=phase_index, leading_sample=samples[phase_index - 1] if phase_index else None)
    outputs = []
    for m in range(phase_index, len(samples) - 1, 2):
        outputs.append(lane.step_symbol(samples[m], samples[m + 1]))
    return outputs


def stokes_rotation(angles):
    a, b, c = angles
    rx = np.array([[1, 0, 0], [0, np.cos(a), -np.sin(a)], [0, np.sin(a), np.cos(a)]])
    ry = np.array([[np.cos(b), 0, np.sin(b)], [0, 1, 0], [-np.sin(b), 0, np.cos(b)]])
    rz = np.array([[np.cos(c), -np.sin(c), 0], [np.sin(c), np.cos(c), 0], [0, 0, 1]])
    return rz @ ry @ rx


def transmitted_for_step(lane, step, offset):
    """Index of the transmitted symbol whose decision leaves at a given step."""
    centre = lane.phase_index + 2 * (step - 4) - (lane.taps_per_path - 1) // 2
    assert (centre - offset) % 2 == 0
    return (centre - offset) // 2


def decision_errors(lane, outputs, symbols, offset, first_step, turn=1):
    """Counts decisions that differ from the transmitted symbols turned by a power of j."""
    errors = 0
    compared = 0
    for step, (word, valid) in enumerate(outputs):
        if step < first_step or not valid:
            continue
        s = transmitted_for_step(lane, step, offset)
        if s >= symbols.shape[1]:
            continue
        compared += 1
        errors += word != decision_bits(symbols[:, s] * turn)
    return errors, compared


def test_fractional_delay_and_phase_drift():
    """A fractional link delay, Stokes rotation, carrier phase and slow drift leave no decision error."""
    rng = np.random.default_rng(2)
    lane = Lane()
    offset = (0 - (lane.taps_per_path - 1) // 2) % 2
    symbols, samples = lane_signal(rng, 6000, delay=0.3, phase=np.radians(25), drift=2e-4, noise=1.5,
                                   mixing=stokes_rotation((0.15, -0.1, 0.2)), offset=offset)
    outputs = run(lane, samples)
    errors, compared = decision_errors(lane, outputs, symbols, offset, first_step=2000)
    assert compared > 3900
    assert errors == 0
    # The drift has turned the carrier by 25 + 68.8 degrees, and the derotator follows it to the next quadrant
    assert abs(lane.phase * 360 / 65536 - 93.8) < 3


def test_tap_update_reaches_fir_after_four_symbols():
    """The error of symbol n updates the taps that the products of symbol n + 4 use, and no earlier ones."""
    rng = np.random.default_rng(7)
    symbols, samples = lane_signal(rng, 300, delay=0.2, noise=4.0, offset=1)
    samples = [tuple(complex(round(v.real * 0.8), round(v.imag * 0.8)) for v in sample) for sample in samples]
    frozen = Lane()
    adapting = Lane()
    enable_step = 120
    for lane in (frozen, adapting):
        lane.core_reset()
        lane.write_register(lane_model.CONTROL, 0b10)
    for step, m in enumerate(range(0, len(samples) - 1, 2)):
        if step == enable_step:
            adapting.write_register(lane_model.CONTROL, 0b11)
        frozen.step_symbol(samples[m], samples[m + 1])
        adapting.step_symbol(samples[m], samples[m + 1])
    first_tap_change = next(s for s, h in enumerate(adapting.history) if np.any(h["taps"] != frozen.history[s]["taps"]))
    first_output_change = next(s for s, h in enumerate(adapting.history)
                               if np.any(h["output"] != frozen.history[s]["output"]))
    # The write lands at the enabling step, so the first update is at the next one and uses the error registered
    # at the enabling step, which belongs to the symbol whose products ran three steps before it
    assert adapting.history[enable_step]["error_valid"]
    assert first_tap_change == enable_step + 1
    errored_symbol = enable_step - 3
    # The FIR output registered at step s belongs to symbol s - 2
    assert first_output_change - 2 == errored_symbol + 4


@pytest.mark.parametrize("quadrant", [0, 1, 2, 3])
def test_quadrant_setting_turns_decisions(quadrant):
    """With a link phase of 100 degrees the loop removes 10 and the quadrant setting turns the rest exactly."""
    rng = np.random.default_rng(11)
    lane = Lane()
    offset = (0 - (lane.taps_per_path - 1) // 2) % 2
    symbols, samples = lane_signal(rng, 1500, phase=np.radians(100), noise=1.0, offset=offset)
    lane.core_reset()
    lane.write_register(lane_model.CONTROL, 0b11 | (quadrant << 4))
    outputs = []
    for m in range(0, len(samples) - 1, 2):
        outputs.append(lane.step_symbol(samples[m], samples[m + 1]))
    turn = 1j ** (1 + quadrant)
    errors, compared = decision_errors(lane, outputs, symbols, offset, first_step=500, turn=turn)
    assert compared > 900
    assert errors == 0
    assert lane.read_register(lane_model.CONTROL) >> 4 == quadrant
    assert abs(lane.phase * 360 / 65536 - 10) < 3
    if quadrant == 3:
        assert turn == pytest.approx(1)


@pytest.mark.parametrize("labels", [GRAY_LEVEL, FEC_LEVEL], ids=["slicer", "port"])
def test_quadrant_rotation_on_gray_bits(labels):
    """Each quarter turn maps (I, Q) to (-Q, I) on every output, in the slicer's and in the port's labeling."""
    for decision in range(4096):
        for quadrant in range(4):
            rotated = rotate_decision(decision, quadrant)
            assert rotate_decision(decision ^ FEC_LABEL_MASK, quadrant) == rotated ^ FEC_LABEL_MASK
            for o in range(3):
                value = labels[(decision >> (4 * o)) & 3] + 1j * labels[(decision >> (4 * o + 2)) & 3]
                turned = value * 1j ** quadrant
                assert labels[(rotated >> (4 * o)) & 3] == turned.real
                assert labels[(rotated >> (4 * o + 2)) & 3] == turned.imag


def test_port_labels_each_level_as_the_fec_decoder():
    """dec_data sets bit 1 of a rail for a positive level and bit 0 for an outer one: -3 01, -1 00, +1 10, +3 11."""
    fec_bits = {-3: 0b01, -1: 0b00, 1: 0b10, 3: 0b11}
    for level, bits in fec_bits.items():
        rail = slice_rail(level * lane_model.LEVEL_SPACING // 2)
        assert GRAY_LEVEL[rail] == level
        lane = Lane()
        lane.core_reset()
        lane.decision = sum(rail << (2 * r) for r in range(6))
        dec_data, _ = lane.step_symbol((0, 0, 0), (0, 0, 0))
        assert [(dec_data >> (2 * r)) & 3 for r in range(6)] == [bits] * 6
        assert FEC_LEVEL[bits] == level


def test_taps_saturate_without_wrapping():
    """A signal at an eighth of the slicer's scale asks for a gain of 3.2, so the loaded centre taps stop at full scale."""
    rng = np.random.default_rng(5)
    lane = Lane()
    offset = (0 - (lane.taps_per_path - 1) // 2) % 2
    symbols, samples = lane_signal(rng, 1000, offset=offset)
    samples = [tuple(complex(round(v.real / 8), round(v.imag / 8)) for v in sample) for sample in samples]
    centre = [(4 * i) * lane.taps_per_path + (lane.taps_per_path - 1) // 2 for i in range(3)]
    taps = np.zeros(lane.tap_count, dtype=np.int64)
    taps[centre] = 1900
    lane.core_reset()
    lane.write_register(lane_model.STEP, 0x0200)
    words = pack_tap_set(taps)
    for step, m in enumerate(range(0, len(samples) - 1, 2)):
        if 1 <= step <= 8:
            lane.tap_load_word(step - 1, words[step - 1])
        lane.step_symbol(samples[m], samples[m + 1])
    maximum = (1 << (lane_model.ACCUMULATOR_BITS - 1)) - 1
    reached = [s for s, h in enumerate(lane.history) if np.all(h["taps"][centre] == 2047)]
    assert reached
    assert all(np.all(h["taps"][centre] == 2047) for h in lane.history[reached[0]:])
    assert np.all(lane.accumulator[centre] == maximum)
    assert np.all(lane.accumulator >= -(maximum + 1))


def test_fir_output_saturates():
    """Full-scale input through a loaded set of large taps gives the limits of the FIR output word."""
    lane = Lane()
    lane.core_reset()
    lane.write_register(lane_model.CONTROL, 0b00)
    lane.step_symbol((0, 0, 0), (0, 0, 0))
    taps = np.full(lane.tap_count, 2000)
    taps[: 3 * lane.taps_per_path] = -2000
    for index, word in enumerate(pack_tap_set(taps)):
        lane.tap_load_word(index, word)
        lane.step_symbol((0, 0, 0), (0, 0, 0))
    lane.step_symbol((0, 0, 0), (0, 0, 0))
    assert np.array_equal(lane.taps(), taps)
    full = (complex(255, -256),) * 3
    for _ in range(8):
        lane.step_symbol(full, full)
    output = lane.history[-1]["output"]
    assert list(output[0]) == [-2048, 2047, 2047]
    assert list(output[1]) == [2047, -2048, -2048]


def test_core_reset_freezes_until_path_filled():
    """Taps and phase hold their reset values until the first symbol built from post-release samples only."""
    rng = np.random.default_rng(3)
    lane = Lane()
    symbols, samples = lane_signal(rng, 200, phase=0.2, noise=3.0, offset=1)
    outputs = lane.run_cycles(samples, [(m + 1) % 2 for m in range(len(samples))])
    first_valid = next(s for s, (_, valid) in enumerate(outputs) if valid)
    newest = lane.phase_index + 2 * (first_valid - 4)
    assert newest - (lane.taps_per_path - 1) >= lane.fill_cycles
    assert newest - 2 - (lane.taps_per_path - 1) < lane.fill_cycles
    identity = identity_taps(lane.taps_per_path)
    for h in lane.history[:first_valid]:
        assert np.array_equal(h["taps"], identity)
        assert h["phase"] == 0
    assert all(valid for _, valid in outputs[first_valid:])


def test_tap_snapshot_returns_words_in_order():
    lane = Lane()
    lane.core_reset()
    taps = np.arange(lane.tap_count) - 20
    for index, word in enumerate(pack_tap_set(taps)):
        lane.tap_load_word(index, word)
        lane.step_symbol((0, 0, 0), (0, 0, 0))
    lane.step_symbol((0, 0, 0), (0, 0, 0))
    lane.tap_snapshot_request()
    words = []
    for _ in range(10):
        lane.step_symbol((0, 0, 0), (0, 0, 0))
        valid, index, data = lane.history[-1]["snap"]
        if valid:
            assert index == len(words)
            words.append(data)
    assert len(words) == 8
    assert np.array_equal(unpack_tap_set(words, lane.taps_per_path), taps)
    assert words == pack_tap_set(taps)
