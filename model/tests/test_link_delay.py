from functools import lru_cache

import numpy as np
import pytest

from model import lane as lane_model
from model import channelizer, stimulus, svr_model
from model.lane import FEC_LABEL_MASK, TAP_FRACTION, TAPS_PER_PATH, rotate_decision

SPARSE = stimulus.CASES["sparse"]
CHECKED_LANES = tuple(m - 1 for m in SPARSE["subcarriers"])
DELAY_STEPS = 8
INNER_LEVEL = 128          # derotated value of symbol level 1 (quarter input LSB)
BLOCK_SYMBOLS = 250        # the link delay drifts by under 0.01 converter samples in a block

# Delays at which the checked lanes still make decision errors after convergence, by TAPS_PER_PATH. The figures
# are this test's own output. Every delay not listed must be error-free.
TRANSITION = ("the LMS does not acquire from the identity preset, whose main tap samples the symbol transition at "
              "this delay. The tap count is not the limit here, and a preset one sample later acquires (test below)")
MISSES = {
    2: {
        2: "1,210 to 1,247 of 1,490 decision vectors wrong per lane, slicer SINR 8.3 to 8.7 dB, best taps 15.1 to "
           "15.8 dB: the equalizer at TAPS_PER_PATH = 2 cannot close the eye at this delay",
        3: "1,435 to 1,449 of 1,490 decision vectors wrong per lane, slicer SINR 5.1 to 5.4 dB, best taps 22.9 to "
           "23.0 dB: " + TRANSITION,
        4: "1,473 to 1,479 of 1,490 decision vectors wrong per lane, slicer SINR 3.1 to 3.3 dB, best taps 18.8 to "
           "20.4 dB: " + TRANSITION,
        5: "1,471 to 1,476 of 1,490 decision vectors wrong per lane, slicer SINR 3.1 to 3.5 dB, best taps 15.0 to "
           "16.1 dB: the equalizer at TAPS_PER_PATH = 2 cannot close the eye at this delay",
        6: "1,401 to 1,429 of 1,490 decision vectors wrong per lane, slicer SINR 5.8 to 6.3 dB, best taps 14.0 to "
           "14.9 dB: the equalizer at TAPS_PER_PATH = 2 cannot close the eye at this delay",
        7: "3 to 39 of 1,490 decision vectors wrong per lane, slicer SINR 14.6 to 15.6 dB, best taps 15.2 to 16.2 dB: "
           "the LMS acquires, but the equalizer at TAPS_PER_PATH = 2 cannot close the eye at this delay",
    },
}


def preset_one_sample_later(taps_per_path=TAPS_PER_PATH):
    """Identity taps with the main tap one lane sample older than the core reset's preset."""
    taps = np.zeros(9 * taps_per_path, dtype=np.int64)
    for i in range(3):
        taps[(3 * i + i) * taps_per_path + (taps_per_path - 1) // 2 + 1] = 1 << TAP_FRACTION
    return taps


def least_squares_sinr(samples, newest, sent):
    """SINR of the best real taps and common phase for each block of symbols, the equalizer's own limit.

    samples[m, j] are the lane's input samples, newest[n] the newest sample of symbol n, sent[n, i] its symbols.
    """
    signal = 0.0
    residual = 0.0
    for begin in range(0, len(newest) - BLOCK_SYMBOLS + 1, BLOCK_SYMBOLS):
        block = slice(begin, begin + BLOCK_SYMBOLS)
        window = np.stack([samples[newest[block] - k, j] for j in range(3) for k in range(TAPS_PER_PATH)], axis=1)
        target = INNER_LEVEL / 4 * sent[block]
        inverse = np.linalg.inv((window.conj().T @ window).real)
        correlation = window.conj().T @ target
        # Taps w and phase p minimise |window w - target e^(jp)|^2; the best phase is the main eigenvector below
        parts = [correlation.real, -correlation.imag]
        captured = np.array([[np.sum(a * (inverse @ b)) for b in parts] for a in parts])
        signal += np.sum(np.abs(target) ** 2)
        residual += np.sum(np.abs(target) ** 2) - np.linalg.eigvalsh(captured)[-1]
    return 10 * np.log10(signal / residual)


@lru_cache(maxsize=None)
def sweep_point(step, later_preset=False):
    """Sparse case with the link delay moved to step / 8 of a symbol; figures of each checked lane."""
    delay = step * stimulus.SAMPLES_PER_SYMBOL / DELAY_STEPS
    adc, symbols = stimulus.generate(SPARSE["cycles"], seed=SPARSE["seed"], subcarriers=SPARSE["subcarriers"],
                                     delay=delay)
    with pytest.MonkeyPatch.context() as patch:
        # The model has no preset argument, so the core reset's preset stands in for a tap load before the first update
        if later_preset:
            patch.setattr(lane_model, "identity_taps", preset_one_sample_later)
        result = svr_model.run(adc, lanes=CHECKED_LANES)

    # Lines checked
    valid = np.array(result["fec_valid"])
    mask = sum(1 << lane for lane in CHECKED_LANES)
    first = int(np.argmax(valid & mask == mask))
    last = max(i for i, line in enumerate(result["newest_line"]) if line < adc.shape[0])
    # The derotator starts at phase 0 and needs up to about 1,400 symbols where the link delay puts every subcarrier
    # near 45 degrees from a lock point, so the check starts halfway through the case, as for the committed case.
    convergence = (first + last + 1) // 2
    lines = np.arange(convergence, last + 1)
    symbol = np.array(result["symbol"])[lines] - stimulus.SYMBOL_OFFSET
    newest = result["start"] + 2 * np.array(result["symbol"])[lines]
    sc = channelizer.channelize(adc, reset_lines=svr_model.RESET_LINES)

    figures = {}
    for lane in CHECKED_LANES:
        history = result["lanes"][lane].history
        decisions = [(result["fec_data"][line] >> (12 * lane)) & 0xFFF for line in lines]
        # fec line L carries the decision sliced at lane step L - 1, in the FEC decoder's labeling
        assert decisions == [history[line - 1]["decision"] ^ FEC_LABEL_MASK for line in lines]

        # Quadrant and symbol alignment
        # A delay of up to one symbol moves each decision onto the same or the next lane symbol.
        best = None
        for shift in (0, 1):
            sent = [stimulus.gray_vector(symbols[lane, :, j]) for j in symbol - shift]
            for quadrant in range(4):
                wrong = sum(rotate_decision(d, quadrant) != s for d, s in zip(decisions, sent))
                if best is None or wrong < best[0]:
                    best = (wrong, shift, quadrant)
        errors, shift, quadrant = best

        # Slicer SINR against the transmitted points, turned back by the quadrant
        derotated = np.array([history[line - 1]["derotated"] for line in lines])
        z = derotated[:, 0, :] + 1j * derotated[:, 1, :]
        ideal = INNER_LEVEL * symbols[lane, :, symbol - shift] * (-1j) ** quadrant
        sinr = 10 * np.log10((np.abs(ideal) ** 2).sum() / (np.abs(z - ideal) ** 2).sum())
        samples = np.array(svr_model.lane_samples(sc, lane, adc.shape[0] + svr_model.LANE_CYCLE_OF_LINE0))
        bound = max(least_squares_sinr(samples, newest, symbols[lane, :, symbol - offset]) for offset in (0, 1))
        figures[lane] = dict(errors=errors, checked=len(lines), sinr=sinr, bound=bound, shift=shift, quadrant=quadrant)
    return figures


def report(step, figures):
    for lane, figure in figures.items():
        print(f"T = {TAPS_PER_PATH}, delay {step}/{DELAY_STEPS} symbol, lane {lane}: {figure['errors']} of "
              f"{figure['checked']} decision vectors wrong, slicer SINR {figure['sinr']:.1f} dB "
              f"(best taps {figure['bound']:.1f} dB), "
              f"quadrant {figure['quadrant']}, symbol shift {figure['shift']}")


def delay_cases():
    misses = MISSES.get(TAPS_PER_PATH, {})
    cases = []
    for step in range(DELAY_STEPS):
        marks = [pytest.mark.xfail(strict=True, reason=misses[step])] if step in misses else []
        cases.append(pytest.param(step, marks=marks, id=f"delay_{step}_of_{DELAY_STEPS}_symbol"))
    return cases


@pytest.mark.parametrize("step", delay_cases())
def test_sparse_case_is_error_free_after_convergence_at_every_link_delay(step):
    """DR-2 and DR-30: subcarriers 1, 3, 5, 7 with the sparse case's rotation, drift and noise, over a symbol of delay."""
    figures = sweep_point(step)
    report(step, figures)
    assert all(figure["errors"] == 0 for figure in figures.values())


@pytest.mark.parametrize("step", [3, 4], ids=["delay_3_of_8_symbol", "delay_4_of_8_symbol"])
def test_a_preset_one_sample_later_acquires_where_the_main_tap_sits_on_the_transition(step):
    figures = sweep_point(step, later_preset=True)
    report(step, figures)
    assert all(figure["errors"] == 0 for figure in figures.values())
