import math
import re
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "svr_pkg.sv"


def _package_constant(name):
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in {PACKAGE}")
    return int(match.group(1))


TAPS_PER_PATH = _package_constant("TAPS_PER_PATH")
FILL_CYCLES = _package_constant("FILL_CYCLES")

TAP_BITS = 12
TAP_FRACTION = 10
ACCUMULATOR_EXTRA = 10
ACCUMULATOR_BITS = TAP_BITS + ACCUMULATOR_EXTRA
OUTPUT_SHIFT = TAP_FRACTION - 2
OUTPUT_BITS = 12
PHASE_BITS = 16
ROTATOR_SHIFT = 9
ERROR_BITS = 8
ERROR_SHIFT = 3
LEVEL_SPACING = 256
CORNER_THRESHOLD = 500
FIR_DEPTH = 4
OUTPUT_DELAY = 2   # symbols from the products to the FIR output register
WINDOW_DELAY = 3   # symbols from the products to the LMS sample window
MU_SHIFT_RESET = 3
GAIN_SHIFT_RESET = 2

CONTROL = 0
STEP = 1
STATUS = 2
PHASE = 3

# Quarter-wave table of the derotator, round(511 sin(m pi / 128))
SINE_TABLE = [int(math.floor(511 * math.sin(m * math.pi / 128) + 0.5)) for m in range(65)]

GRAY_LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}

# FEC LABELING
# The lane port sets bit 0 of each rail for an outer level, as the FEC decoder labels it, so the slicer's bit 0 is
# inverted between the decision register and dec_data. A negation still inverts bit 1 only.
FEC_LABEL_MASK = 0x555
FEC_LEVEL = {0b01: -3, 0b00: -1, 0b10: 1, 0b11: 3}


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def rotator(phase):
    """Cosine and sine registers that follow a phase word."""
    index = phase >> (PHASE_BITS - 8)
    quadrant = index >> 6
    m = index & 63
    near = SINE_TABLE[m]
    far = SINE_TABLE[64 - m]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def slice_rail(value):
    """Gray bits of one derotated rail: [1] positive, [0] inner."""
    positive = value >= 0
    if positive:
        inner = value < LEVEL_SPACING
    else:
        inner = value >= -LEVEL_SPACING
    return (int(positive) << 1) | int(inner)


def rotate_decision(decision, quadrant):
    """Turns every output's Gray bits by quadrant x 90 degrees counterclockwise."""
    result = 0
    for o in range(3):
        rail_i = (decision >> (4 * o)) & 3
        rail_q = (decision >> (4 * o + 2)) & 3
        for _ in range(quadrant):
            rail_i, rail_q = rail_q ^ 2, rail_i
        result |= (rail_i << (4 * o)) | (rail_q << (4 * o + 2))
    return result


def identity_taps(taps_per_path=TAPS_PER_PATH):
    taps = np.zeros(9 * taps_per_path, dtype=np.int64)
    centre = (taps_per_path - 1) // 2
    for i in range(3):
        taps[(3 * i + i) * taps_per_path + centre] = 1 << TAP_FRACTION
    return taps


def pack_tap_set(taps):
    """Eight 64-bit words of a tap set, five 12-bit taps a word."""
    slots = list(int(t) & 0xFFF for t in taps) + [0] * (40 - len(taps))
    return [sum(slots[5 * w + p] << (12 * p) for p in range(5)) for w in range(8)]


def unpack_tap_set(words, taps_per_path=TAPS_PER_PATH):
    taps = []
    for t in range(9 * taps_per_path):
        value = (words[t // 5] >> (12 * (t % 5))) & 0xFFF
        taps.append(value - 4096 if value >= 2048 else value)
    return np.array(taps, dtype=np.int64)


class Lane:
    """One lane, stepped once per clk_half edge.

    Sample m is sc_data in the m-th clk_core cycle after the lane's core reset ends. x_even is a sample taken
    in a cycle with half_clk_en high (its capture edge is a clk_half edge) and x_odd the sample after it.
    Each step_symbol call is one clk_half edge, the one that captures x_even, and returns dec_data and
    dec_valid as registered at that edge.
    """

    def __init__(self, taps_per_path=TAPS_PER_PATH, fill_cycles=FILL_CYCLES):
        self.taps_per_path = taps_per_path
        self.tap_count = 9 * taps_per_path
        self.fill_cycles = fill_cycles
        self.fill_limit = fill_cycles + taps_per_path - 1 + FIR_DEPTH - 1
        t = np.arange(self.tap_count)
        self.tap_output = t // (3 * taps_per_path)
        self.tap_input = (t // taps_per_path) % 3
        self.tap_delay = t % taps_per_path
        self._registers_to_reset_values()
        self.staging = np.zeros(self.tap_count, dtype=np.int64)
        self.pending_write = None
        self.half_reset_pending = False
        self.core_reset()

    # RESETS

    def core_reset(self, phase_index=0, leading_sample=None):
        """Core reset; phase_index is the lane cycle of the first x_even after the release."""
        self.phase_index = phase_index
        self.samples = {}
        if leading_sample is not None:
            self.samples[phase_index - 1] = self._sample_array(leading_sample)
        self.step_count = 0
        self.accumulator = identity_taps(self.taps_per_path) << ACCUMULATOR_EXTRA
        self.previous_taps = self.taps()
        self.output = np.zeros((2, 3), dtype=np.int64)
        self.output_valid = False
        self.cosine, self.sine = rotator(0)
        self.phase = 0
        self.sliced = np.zeros((2, 3), dtype=np.int64)
        self.decision = 0
        self.error = np.zeros((2, 3), dtype=np.int64)
        self.error_valid = False
        self.window = np.zeros((self.taps_per_path, 2, 3), dtype=np.int64)
        self.dec_data = 0
        self.dec_valid = False
        self.load_strobe = False
        self.snap_active = False
        self.snap_word = 0
        self.snap_valid = False
        self.snap_index = 0
        self.snap_data = 0
        self.pending_load = None
        self.pending_snapshot = False
        self.history = []

    def half_reset(self):
        """Half reset at the next step: the lane's registered half reset is low at that clk_half edge."""
        self.half_reset_pending = True

    def _registers_to_reset_values(self):
        self.lms_enable = True
        self.derotator_enable = True
        self.quadrant = 0
        self.mu_shift = MU_SHIFT_RESET
        self.gain_shift = GAIN_SHIFT_RESET

    # REGISTER AND TAP TRANSFERS, TAKEN AT THE NEXT STEP

    def write_register(self, address, value):
        self.pending_write = (address, value)

    def read_register(self, address):
        if address == CONTROL:
            return int(self.lms_enable) | (int(self.derotator_enable) << 1) | (self.quadrant << 4)
        if address == STEP:
            return self.mu_shift | (self.gain_shift << 8)
        if address == STATUS:
            return int(self.dec_valid) | (int(self.snap_active) << 1)
        if address == PHASE:
            return self.phase
        return 0

    def tap_load_word(self, index, data):
        self.pending_load = (index, data)

    def tap_snapshot_request(self):
        self.pending_snapshot = True

    def taps(self):
        return self.accumulator >> ACCUMULATOR_EXTRA

    # DATAPATH

    @staticmethod
    def _sample_array(sample):
        """Three complex samples as a 2 x 3 array (rail, component)."""
        array = np.zeros((2, 3), dtype=np.int64)
        for j, value in enumerate(sample):
            array[0, j] = int(value.real)
            array[1, j] = int(value.imag)
        return array

    def _sample(self, index):
        return self.samples.get(index, np.zeros((2, 3), dtype=np.int64))

    def _window(self, newest):
        return np.array([self._sample(newest - k) for k in range(self.taps_per_path)])

    def _fir(self, window, taps):
        # window[k, rail, component], taps[t]
        x = window[self.tap_delay, :, self.tap_input]
        products = x * taps[:, None]
        total = np.zeros((2, 3), dtype=np.int64)
        for i in range(3):
            total[:, i] = products[self.tap_output == i].sum(axis=0)
        return saturate(total >> OUTPUT_SHIFT, OUTPUT_BITS)

    def _derotate(self):
        y_i, y_q = self.output
        z_i = (y_i * self.cosine + y_q * self.sine) >> ROTATOR_SHIFT
        z_q = (y_q * self.cosine - y_i * self.sine) >> ROTATOR_SHIFT
        return np.array([z_i, z_q])

    def _slice(self, derotated):
        decision = 0
        levels = np.zeros((2, 3), dtype=np.int64)
        for i in range(3):
            bits_i = slice_rail(int(derotated[0, i]))
            bits_q = slice_rail(int(derotated[1, i]))
            decision |= (bits_i << (4 * i)) | (bits_q << (4 * i + 2))
            levels[0, i] = GRAY_LEVEL[bits_i]
            levels[1, i] = GRAY_LEVEL[bits_q]
        return decision, levels

    def _error(self, levels):
        turned_i = levels[0] * self.cosine - levels[1] * self.sine
        turned_q = levels[0] * self.sine + levels[1] * self.cosine
        full = np.array([turned_i, turned_q]) - (self.output << 2)
        return saturate(full >> ERROR_SHIFT, ERROR_BITS)

    def _phase_step(self):
        detector = 0
        for i in range(3):
            z_i, z_q = int(self.sliced[0, i]), int(self.sliced[1, i])
            larger, smaller = max(abs(z_i), abs(z_q)), min(abs(z_i), abs(z_q))
            if larger + (smaller >> 1) > CORNER_THRESHOLD:
                detector += (z_q if z_i >= 0 else -z_q) - (z_i if z_q >= 0 else -z_i)
        return detector >> self.gain_shift

    def _lms(self):
        x = self.window[self.tap_delay, :, self.tap_input]
        e = self.error[:, self.tap_output].T
        gradient = (e * x).sum(axis=1)
        step = gradient >> self.mu_shift
        return saturate(self.accumulator + step, ACCUMULATOR_BITS)

    def step_symbol(self, x_even, x_odd):
        """One clk_half edge: the edge that captures x_even; x_odd follows one clk_core cycle later."""
        n = self.step_count
        newest = self.phase_index + 2 * n
        taps_now = self.taps()

        # Half-domain registers, all from their values before the edge
        output = self._fir(self._window(newest - 2 * OUTPUT_DELAY), self.previous_taps)
        output_valid = newest - 1 >= self.fill_limit
        derotated = self._derotate()
        decision, levels = self._slice(derotated)
        error = self._error(levels)
        error_valid = self.output_valid
        dec_data = rotate_decision(self.decision, self.quadrant) ^ FEC_LABEL_MASK
        dec_valid = self.error_valid
        if self.load_strobe:
            accumulator = self.staging << ACCUMULATOR_EXTRA
        elif self.lms_enable and self.error_valid:
            accumulator = self._lms()
        else:
            accumulator = self.accumulator
        phase = self.phase
        if self.derotator_enable and self.error_valid:
            phase = (self.phase + self._phase_step()) % (1 << PHASE_BITS)
        cosine, sine = rotator(self.phase)
        window = self._window(newest - 2 * WINDOW_DELAY)

        # Lane registers and tap transfers; a half reset cancels both and takes no request
        staging = self.staging.copy()
        load_strobe = False
        snapshot = self.pending_snapshot and not self.half_reset_pending
        load = None if self.half_reset_pending else self.pending_load
        if snapshot:
            staging = taps_now.copy()
        elif load is not None:
            index, data = load
            for p in range(5):
                t = 5 * index + p
                if t < self.tap_count:
                    value = (data >> (12 * p)) & 0xFFF
                    staging[t] = value - 4096 if value >= 2048 else value
            load_strobe = index == 7
        snap_valid = self.snap_active and not self.half_reset_pending
        snap_index = self.snap_word
        slots = list(self.staging) + [0] * (40 - self.tap_count)
        snap_data = sum((int(slots[5 * self.snap_word + p]) & 0xFFF) << (12 * p) for p in range(5))
        if self.half_reset_pending:
            snap_active, snap_word = False, 0
        elif snapshot:
            snap_active, snap_word = True, 0
        elif self.snap_active:
            snap_active, snap_word = self.snap_word != 7, (self.snap_word + 1) % 8
        else:
            snap_active, snap_word = False, self.snap_word
        if self.half_reset_pending:
            self._registers_to_reset_values()
        elif self.pending_write is not None:
            address, value = self.pending_write
            if address == CONTROL:
                self.lms_enable = bool(value & 1)
                self.derotator_enable = bool(value & 2)
                self.quadrant = (value >> 4) & 3
            elif address == STEP:
                self.mu_shift = value & 15
                self.gain_shift = (value >> 8) & 15

        # Edge
        self.previous_taps = taps_now
        self.output, self.output_valid = output, output_valid
        self.sliced, self.decision, self.error, self.error_valid = derotated, decision, error, error_valid
        self.dec_data, self.dec_valid = dec_data, dec_valid
        self.accumulator = accumulator
        self.phase, self.cosine, self.sine = phase, cosine, sine
        self.window = window
        self.staging, self.load_strobe = staging, load_strobe
        self.snap_valid, self.snap_index, self.snap_data = snap_valid, snap_index, snap_data
        self.snap_active, self.snap_word = snap_active, snap_word
        self.pending_write = None
        self.pending_load = None
        self.pending_snapshot = False
        self.half_reset_pending = False
        self.samples[newest] = self._sample_array(x_even)
        self.samples[newest + 1] = self._sample_array(x_odd)
        self.samples.pop(newest - 16, None)
        self.samples.pop(newest - 15, None)
        self.step_count += 1
        self.history.append({
            "step": n,
            "sample": newest,
            "output": output,
            "output_valid": output_valid,
            "derotated": derotated,
            "decision": decision,
            "error": error,
            "error_valid": error_valid,
            "dec_data": dec_data,
            "dec_valid": dec_valid,
            "taps": self.taps(),
            "phase": phase,
            "snap": (snap_valid, snap_index, snap_data),
        })
        return dec_data, dec_valid

    def run_cycles(self, samples, half_enable):
        """Cycle-level driver from the first cycle after the core reset ends.

        Starts at the first cycle with half_enable high after the last irregular clk_half period, which must
        come before the first symbol that is built from post-release samples only.
        """
        start = None
        for m in range(len(half_enable) - 1):
            if half_enable[m] == half_enable[m + 1]:
                start = None
            elif half_enable[m] and start is None:
                start = m
        if start is None or start > self.fill_cycles - self.taps_per_path:
            raise ValueError("clk_half does not alternate from before the path fills")
        self.core_reset(phase_index=start, leading_sample=samples[start - 1] if start > 0 else None)
        outputs = []
        for m in range(start, len(samples) - 1, 2):
            outputs.append(self.step_symbol(samples[m], samples[m + 1]))
        return outputs
