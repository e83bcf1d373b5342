import numpy as np

from contextlib import contextmanager
from pathlib import Path

from model import channelizer, svr_model
from model.lane import FEC_LEVEL, OUTPUT_BITS, STEP, TAPS_PER_PATH, Lane, pack_tap_set, rotate_decision

SAMPLES_PER_SYMBOL = 20
SUBCARRIER_SPACING = 1 / SAMPLES_PER_SYMBOL      # cycles per converter sample
LEVELS = np.array([-3, -1, 1, 3])
GRAY = {level: bits for bits, level in FEC_LEVEL.items()}

ROLL_OFF = 0.05
ROTATION_DEGREES = 12.0
DELAY = 0.3                 # converter samples
DELAY_DRIFT = 0.1           # converter samples over a case
NOISE_RMS = 0.7             # converter LSB

# Symbol n of the lane has its newest sample in lane cycle 2 + 2n, and the identity preset reads the centre tap
# (T - 1) div 2 samples earlier. That sample is ADC line 2n - 8 - centre, whose output is centred 33 converter
# samples before the line starts, so symbol j is centred on converter sample 20 j + FIRST_CENTRE.
CENTRE_TAP = (TAPS_PER_PATH - 1) // 2
FIRST_CENTRE = (-113 - 10 * CENTRE_TAP) % SAMPLES_PER_SYMBOL
# Lane symbol index of transmitted symbol 0
SYMBOL_OFFSET = (FIRST_CENTRE + 113 + 10 * CENTRE_TAP) // SAMPLES_PER_SYMBOL


def root_raised_cosine(roll_off, t):
    """Root-raised-cosine pulse at times t in symbols, peak 1 - a + 4a/pi."""
    x = np.asarray(t, float)
    small = np.abs(x) < 1e-9
    edge = np.abs(np.abs(x) - 1 / (4 * roll_off)) < 1e-9
    safe = np.where(small | edge, 0.5, x)
    numerator = np.sin(np.pi * safe * (1 - roll_off)) + 4 * roll_off * safe * np.cos(np.pi * safe * (1 + roll_off))
    pulse = numerator / (np.pi * safe * (1 - (4 * roll_off * safe) ** 2))
    angle = np.pi / (4 * roll_off)
    edge_value = roll_off / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(angle) + (1 - 2 / np.pi) * np.cos(angle))
    pulse = np.where(edge, edge_value, pulse)
    return np.where(small, 1 - roll_off + 4 * roll_off / np.pi, pulse)


def stokes_rotation(axis, degrees):
    """Real 3x3 rotation about an axis in Stokes space."""
    axis = np.asarray(axis, float) / np.linalg.norm(axis)
    angle = np.radians(degrees)
    cross = np.array([[0, -axis[2], axis[1]], [axis[2], 0, -axis[0]], [-axis[1], axis[0], 0]])
    return np.eye(3) + np.sin(angle) * cross + (1 - np.cos(angle)) * cross @ cross


def centre_gain(roll_off, span=16):
    """Peak of the transmit pulse through the polyphase prototype, the half-band being flat over every subcarrier."""
    t = np.arange(-span * SAMPLES_PER_SYMBOL, span * SAMPLES_PER_SYMBOL + 1) / SAMPLES_PER_SYMBOL
    pulse = root_raised_cosine(roll_off, t)
    prototype = np.zeros(2 * len(channelizer.PROTOTYPE))
    prototype[::2] = np.array(channelizer.PROTOTYPE) / sum(channelizer.PROTOTYPE)
    return np.convolve(pulse, prototype).max()


def generate(cycles, seed=1, subcarriers=range(1, 9), roll_off=ROLL_OFF, level=4.0, delay=DELAY,
             delay_drift=DELAY_DRIFT, rotation_axis=(1.0, 2.0, 3.0), rotation_degrees=ROTATION_DEGREES,
             noise_rms=NOISE_RMS, full_scale=None, level_changes=(), quiet=()):
    """Converter lines adc[c, component, i] (int8) and the transmitted symbols.

    level is the envelope, in converter LSB, of symbol level 1 at the peak of the received pulse; 4 gives the lane's
    inner level 32, since the channelizer's gain is 8. The link delay (converter samples) drifts linearly by delay_drift over the case,
    which turns subcarrier m by m x 18 degrees per sample. full_scale scales the signal past the converter's range.
    Each (line, later_level) of level_changes sets the envelope to later_level from converter line `line` on, and
    each (first, count) of quiet zeroes that many lines; the symbols and the noise run on unchanged.
    """
    rng = np.random.default_rng(seed)
    samples = cycles * channelizer.SAMPLES_PER_CYCLE
    symbol_count = (samples - FIRST_CENTRE) // SAMPLES_PER_SYMBOL + 1
    rotation = stokes_rotation(rotation_axis, rotation_degrees)
    amplitude = level / centre_gain(roll_off)
    if full_scale is not None:
        amplitude *= full_scale
    symbols = np.zeros((8, 3, symbol_count), complex)
    for m in range(1, 9):
        for stream in range(3):
            symbols[m - 1, stream] = LEVELS[rng.integers(0, 4, symbol_count)] + 1j * LEVELS[rng.integers(0, 4, symbol_count)]
    n = np.arange(samples)
    link = delay + delay_drift * n / samples
    t = n - link
    span = 16
    signal = np.zeros((3, samples))
    for m in subcarriers:
        envelope = np.zeros((3, samples), complex)
        for j in range(symbol_count):
            centre = FIRST_CENTRE + SAMPLES_PER_SYMBOL * j
            low = max(0, centre - span * SAMPLES_PER_SYMBOL)
            high = min(samples, centre + span * SAMPLES_PER_SYMBOL + 1)
            if low >= high:
                continue
            pulse = root_raised_cosine(roll_off, (t[low:high] - centre) / SAMPLES_PER_SYMBOL)
            envelope[:, low:high] += symbols[m - 1][:, j][:, None] * pulse[None, :]
        carrier = np.exp(2j * np.pi * m * SUBCARRIER_SPACING * t)
        signal += np.real(rotation @ envelope * carrier[None, :])
    gain = np.full(samples, amplitude)
    for line, later_level in level_changes:
        gain[line * channelizer.SAMPLES_PER_CYCLE:] = amplitude * later_level / level
    signal = gain * signal + noise_rms * rng.standard_normal(signal.shape)
    adc = np.clip(np.round(signal), -128, 127).astype(np.int64)
    adc = adc.reshape(3, cycles, channelizer.SAMPLES_PER_CYCLE).transpose(1, 0, 2)
    for first, count in quiet:
        adc[first:first + count] = 0
    return adc, symbols


def gray_vector(symbol_triplet):
    """12-bit decision vector of three complex symbols: output o in [4o+3:4o], I low."""
    word = 0
    for o, value in enumerate(symbol_triplet):
        word |= GRAY[int(value.real)] << (4 * o)
        word |= GRAY[int(value.imag)] << (4 * o + 2)
    return word


def adc_line(line):
    """60 hex digits: {adc_s3_data, adc_s2_data, adc_s1_data}, sample 0 in the low byte of each."""
    word = 0
    for component in range(3):
        for i in range(channelizer.SAMPLES_PER_CYCLE):
            word |= (int(line[component, i]) & 0xFF) << (80 * component + 8 * i)
    return "%060x" % word


# CASES
# Each case keeps to a few thousand clk_core cycles so that the full design simulates it in seconds
CROSSTALK_NOTE = ("No error-free claim: neighbouring subcarriers overlap at the channel edges (spacing equal to the\n"
                  "symbol rate), so the figures below are measured, not judged. fec.hex is exact.")
CLIPPING_NOTE = ("No error-free claim: the converter input is clipped, which exercises the mix's saturation of -128\n"
                 "and the output saturation. fec.hex is exact.")
SATURATION_NOTE = ("No error-free claim: at a tenth of the nominal level every point is sliced as an inner one, so the\n"
                   "LMS keeps raising the gain until the main taps saturate. The link delay is zero because the\n"
                   "derotator never sees a corner point at this level and a residual phase would hold the gain below\n"
                   "the limit. fec.hex and taps.hex are exact.")
OVERLOAD_NOTE = ("No error-free claim: the weak first part drives the main taps to the positive limit as in tapsat, and\n"
                 "the clipped burst then drives every FIR output past its positive limit and pulls the taps back down\n"
                 "from theirs. fec.hex and taps.hex are exact.")
RELEASE_NOTE = ("No error-free claim: each tap set puts the taps of one path position near the positive limit, the\n"
                "weak input then holds them at the limit and the clipped burst pulls them back down, as in overload.\n"
                "fec.hex, gaps.hex and taps.hex are exact.")
# Lane registers written before the core reset that starts the case: STEP with mu shift 0, gain shift at reset
FAST_STEP = [(lane, STEP, 0x0000_0200) for lane in range(8)]
CASES = {
    "workload": dict(cycles=6000, seed=1, subcarriers=range(1, 9), converge=False, note=CROSSTALK_NOTE),
    "sparse": dict(cycles=6000, seed=2, subcarriers=(1, 3, 5, 7), converge=True, note=""),
    "fullscale": dict(cycles=800, seed=3, subcarriers=range(1, 9), converge=False, note=CLIPPING_NOTE, full_scale=4.0),
    "tapsat": dict(cycles=7000, seed=4, subcarriers=range(1, 9), converge=False, note=SATURATION_NOTE, level=0.4,
                   delay=0.0, delay_drift=0.0, registers=FAST_STEP, saturate=True),
    "overload": dict(cycles=6800, seed=5, subcarriers=range(1, 9), converge=False, note=OVERLOAD_NOTE, level=0.4,
                     delay=0.0, delay_drift=0.0, level_changes=((6000, 16.0),), registers=FAST_STEP, overload=True),
}

# TAP SET LOADS
# A case with loads runs each tap set in its own quiet stretch of zero input. Converter word c reaches lane samples
# c + 10 to c + 18, and the FIR and the LMS window reach 8 samples further back, so from quiet line first + 40 no
# tap moves and no output depends on the taps. The testbench snapshots every lane and loads the next set from that
# line, and the swaps must be done by line first + count - 30, well before the next words reach the lanes. The
# model takes the words from lane sample first + count - 60, which gives the same decisions and taps.
LOAD_FROM = 40
LOAD_BY = 30
MODEL_LOAD = 60
RELEASE_START = 2000


def release_layout(gap=2400, weak=1500, burst=1600, level=0.4, burst_level=16.0):
    """Quiet stretches, level changes and tap sets of the taprelease case, one set per path position k + T j: the
    taps t = 3 T i + position of the three outputs start at RELEASE_START and every other tap at zero."""
    quiet, changes, sets = [], [], []
    line = 0
    for position in range(3 * TAPS_PER_PATH):
        taps = np.zeros(9 * TAPS_PER_PATH, dtype=np.int64)
        taps[position::3 * TAPS_PER_PATH] = RELEASE_START
        quiet.append((line, gap))
        changes += [(line + gap, level), (line + gap + weak, burst_level)]
        sets.append(taps)
        line += gap + weak + burst
    return dict(cycles=line, quiet=tuple(quiet), level_changes=tuple(changes), loads=tuple(sets), level=level)


CASES["taprelease"] = dict(seed=6, subcarriers=range(1, 9), converge=False, note=RELEASE_NOTE, delay=0.0,
                           delay_drift=0.0, registers=FAST_STEP, **release_layout())
NO_CLAIM = 0xFFFFFFFF
CONVERGENCE_MARGIN = 50
TAP_LIMITS = (-2048, 2047)
OUTPUT_LIMIT = (1 << (OUTPUT_BITS - 1)) - 1
# Zero lines fed after adc.hex so that the final taps are settled; the testbench feeds at least 480
ZERO_LINES = 200
SETTLE_LIMIT = 100


def quadrant_errors(result, symbols, lane, quadrant, lines):
    """Per fec line: True where lane's decision, turned by quadrant, differs from the transmitted symbol."""
    errors = []
    for line in lines:
        j = result["symbol"][line] - SYMBOL_OFFSET
        decision = rotate_decision((result["fec_data"][line] >> (12 * lane)) & 0xFFF, quadrant)
        errors.append(j < 0 or decision != gray_vector(symbols[lane, :, j]))
    return np.array(errors)


def case_stimulus(name):
    """A case's generator settings, the options that are not generate()'s, its converter lines and the transmitted
    symbols."""
    settings = dict(CASES[name])
    options = {key: settings.pop(key, default) for key, default in
               (("cycles", None), ("converge", False), ("note", ""), ("registers", ()), ("saturate", False),
                ("overload", False), ("loads", ()))}
    adc, symbols = generate(options["cycles"], **settings)
    return settings, options, adc, symbols


def run_case(settings, options, adc, lanes=range(8)):
    """Runs the chain on a case's converter lines, tap set loads included."""
    padded = np.concatenate([adc, np.zeros((ZERO_LINES,) + adc.shape[1:], adc.dtype)])
    stretches = settings.get("quiet", ())
    feeds = [(first + count - MODEL_LOAD, pack_tap_set(taps))
             for (first, count), taps in zip(stretches, options["loads"])]
    with feeding_loads(feeds):
        return svr_model.run(padded, lanes=lanes, registers=options["registers"])


def build_case(name):
    """Runs the chain on a case; returns the files' lines and the figures for its README."""
    settings, options, adc, symbols = case_stimulus(name)
    result = run_case(settings, options, adc)
    cycles = options["cycles"]
    converge = options["converge"]
    note = options["note"]
    registers = options["registers"]
    loads = options["loads"]
    final_taps, settled, saturated = settle_taps(result, cycles)
    if options["saturate"] and not saturated:
        raise ValueError(f"{name}: no tap reaches the 12-bit limit")
    limits = None
    if options["overload"]:
        limits = overload_limits(name, result, settings["level_changes"][0][0], settings["subcarriers"])
    gaps = gap_taps(name, result, settings.get("quiet", ())[:len(loads)])
    valid = np.array(result["fec_valid"])
    first = int(np.argmax(valid == 0xFF))
    # Keep the decisions whose every sample came from adc.hex and that leave before the zero lines reach the lanes
    edges = len(range(result["start"], cycles + svr_model.LANE_CYCLE_OF_LINE0 - 1, 2)) - svr_model.GATHER_STAGES
    last = max(i for i in range(edges) if result["newest_line"][i] < cycles)
    lines = range(first, last + 1)
    used = [m - 1 for m in settings["subcarriers"]]
    quadrants = [0] * 8
    figures = {}
    for lane in used:
        counts = [quadrant_errors(result, symbols, lane, q, lines)[len(lines) // 2:].sum() for q in range(4)]
        quadrants[lane] = int(np.argmin(counts))
    errors = np.zeros(len(lines), bool)
    for lane in used:
        lane_errors = quadrant_errors(result, symbols, lane, quadrants[lane], lines)
        errors |= lane_errors
        figures[lane] = lane_errors
    if converge and errors[len(lines) // 2:].any():
        raise ValueError(f"{name}: decisions still fail in the second half")
    if converge:
        wrong = np.nonzero(errors)[0]
        convergence = int(wrong[-1]) + 1 + CONVERGENCE_MARGIN if len(wrong) else 0
    else:
        convergence = NO_CLAIM
    symbol_lines = []
    for i in lines:
        j = result["symbol"][i] - SYMBOL_OFFSET
        word = 0
        for lane in used:
            if 0 <= j < symbols.shape[2]:
                word |= gray_vector(symbols[lane, :, j]) << (12 * lane)
        symbol_lines.append("%024x" % word)
    used_mask = sum(1 << lane for lane in used)
    meta = [cycles, len(lines), result["newest_line"][first], convergence] + quadrants + [used_mask]
    if registers or loads:
        meta.append(len(registers))
        for lane, address, value in registers:
            meta += [lane, address, value]
    if loads:
        meta.append(len(loads))
        for start, count in settings["quiet"][:len(loads)]:
            meta += [start + LOAD_FROM, start + count - LOAD_BY]
    files = {
        "adc.hex": [adc_line(adc[c]) for c in range(cycles)],
        "fec.hex": ["%024x" % result["fec_data"][i] for i in lines],
        "symbols.hex": symbol_lines,
        "meta.hex": ["%x" % value for value in meta],
        "taps.hex": ["%016x" % word for lane in range(8) for word in pack_tap_set(final_taps[lane])],
    }
    if loads:
        files["load.hex"] = ["%016x" % word for taps in loads for word in pack_tap_set(taps)]
        files["gaps.hex"] = ["%016x" % word for taps in gaps for lane in range(8) for word in pack_tap_set(taps[lane])]
    return files, dict(result=result, first=first, lines=len(lines), figures=figures, quadrants=quadrants,
                       convergence=convergence, used=used, settings=settings, cycles=cycles, note=note,
                       registers=registers, final_taps=final_taps, settled=settled, saturated=saturated,
                       limits=limits, loads=loads, gaps=gaps)


def settle_taps(result, cycles):
    """Each lane's taps after the zero lines, the clk_core cycles from the last adc line's capture to the last
    tap change, and the (lane, tap, value) entries at the 12-bit limit."""
    settled = 0
    saturated = []
    final_taps = {}
    for lane, model in result["lanes"].items():
        taps = np.array([entry["taps"] for entry in model.history])
        changes = np.nonzero((taps[1:] != taps[:-1]).any(axis=1))[0] + 1
        if len(changes):
            # lane step i is the clk_half edge at clk_core edge E(3 + start + 2i); line c is captured at E(c + 1)
            settled = max(settled, 3 + result["start"] + 2 * int(changes[-1]) - cycles)
        final_taps[lane] = taps[-1]
        saturated += [(lane, t, int(v)) for t, v in enumerate(taps[-1]) if v in TAP_LIMITS]
    if settled > SETTLE_LIMIT:
        raise ValueError(f"taps still change {settled} cycles after the last adc line")
    return final_taps, settled, saturated


@contextmanager
def feeding_loads(feeds):
    """Every lane model takes the eight words of a tap set on its load port from the step whose newest sample is
    the given one, as the testbench's tap loads do during the quiet stretches."""
    step_symbol = Lane.step_symbol

    def step_with_loads(self, x_even, x_odd):
        newest = self.phase_index + 2 * self.step_count
        for sample, words in feeds:
            if 0 <= newest - sample < 16:
                word = (newest - sample) // 2
                self.tap_load_word(word, words[word])
        return step_symbol(self, x_even, x_odd)

    Lane.step_symbol = step_with_loads
    try:
        yield
    finally:
        Lane.step_symbol = step_symbol


def gap_taps(name, result, stretches):
    """Each lane's taps in each quiet stretch before its load, which must not move from line first + LOAD_FROM on."""
    gaps = []
    for first, count in stretches:
        taps = {}
        for lane, model in result["lanes"].items():
            held = [entry["taps"] for entry in model.history
                    if first + LOAD_FROM <= entry["sample"] < first + count - MODEL_LOAD]
            if not held or any((entry != held[0]).any() for entry in held):
                raise ValueError(f"{name}: lane {lane} taps move in the quiet lines from {first}")
            taps[lane] = held[0]
        gaps.append(taps)
    return gaps


def overload_limits(name, result, line, subcarriers):
    """Per used lane: the taps at the positive limit when the burst from converter line `line` reaches the lane,
    their final values, and the count of valid symbols with each FIR output at its positive limit.

    Raises unless every used lane has a tap at the limit that ends below it and every output reaches the limit.
    """
    arrival = line + svr_model.BUS_DELAY
    limits = {}
    for m in subcarriers:
        model = result["lanes"][m - 1]
        before = [entry for entry in model.history if entry["sample"] < arrival]
        at_limit = [t for t, value in enumerate(before[-1]["taps"]) if value == TAP_LIMITS[1]]
        final = model.history[-1]["taps"]
        outputs = np.zeros(3, dtype=np.int64)
        for entry in model.history:
            if entry["output_valid"]:
                outputs += (entry["output"] == OUTPUT_LIMIT).any(axis=0)
        if not at_limit or all(final[t] == TAP_LIMITS[1] for t in at_limit):
            raise ValueError(f"{name}: lane {m - 1} has no tap that leaves the positive limit after the burst")
        if not outputs.all():
            raise ValueError(f"{name}: lane {m - 1} outputs at the positive limit {outputs.tolist()}")
        limits[m - 1] = (at_limit, [int(final[t]) for t in at_limit], outputs.tolist())
    return limits


def write_case(name, folder):
    files, info = build_case(name)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, lines in files.items():
        (folder / file_name).write_text("\n".join(lines) + "\n")
    settings = info["settings"]
    delay = settings.get("delay", DELAY)
    drift = settings.get("delay_drift", DELAY_DRIFT)
    level = settings.get("level", 4.0)
    text = [
        f"Generated by: python3 -m model.stimulus {name} {folder}",
        "",
        f"Case {name}: {info['cycles']} converter lines, {info['lines']} fec lines, subcarriers "
        + ", ".join(str(m) for m in settings["subcarriers"]) + " on.",
        f"Roll-off {ROLL_OFF}, Stokes rotation {ROTATION_DEGREES:g} degrees, "
        + (f"link delay {delay} to {delay + drift:g} converter samples (phase drift of subcarrier m: m x "
           f"{18 * drift:g} degrees over the case)" if drift else f"link delay {delay:g} converter samples")
        + f", noise {NOISE_RMS} LSB rms"
        + (f", signal {settings['full_scale']} times past the converter's range." if "full_scale" in settings else "")
        + (f", inner level {level:g} LSB of envelope at the converter ({level / 4:g} of nominal)." if level != 4.0
           else "" if "full_scale" in settings else "."),
    ]
    for line, later_level in settings.get("level_changes", ()):
        text += [f"From converter line {line} on the level is {later_level:g} LSB ({later_level / 4:g} times nominal)"
                 + (", which the converter clips." if later_level > 4.0 else ".")]
    for first, count in settings.get("quiet", ()):
        text += [f"Converter lines {first} to {first + count - 1} are zero."]
    text += [
        f"Latency: {svr_model.latency_cycles(info['result'])} clk_core cycles from the capture of the newest sample to "
        "the fec_clk edge after which the decision is valid.",
        "",
        "meta.hex: adc lines, fec lines, adc line of the newest sample of fec line 0, first fec line from which the",
        "checked lanes decide without error (ffffffff: no such claim), quadrant of lanes 0 to 7, mask of the lanes",
        "whose symbols.hex entries are checked (unused lanes are 0 in symbols.hex and their bit is 0 here).",
    ]
    if info["registers"]:
        text += [
            f"Word 13 is the number of lane register writes ({len(info['registers'])}), then three words per write:",
            "lane, register index, value. They are made after both resets have ended and before the core reset that",
            "starts the case (the core reset keeps lane registers):",
        ]
        text += [f"  lane {lane}, register {address}, value 0x{value:08x}" for lane, address, value in info["registers"]]
    if info["loads"]:
        text += [
            f"Then the number of tap set loads ({len(info['loads'])}) and two words per load: the converter line from "
            "which the",
            "testbench snapshots every lane and then loads set n of load.hex into every lane, and the line by which",
            "every swap must be done. Both fall in the quiet lines, in which no tap moves and no output depends on",
            "the taps. gaps.hex holds each lane's taps at each snapshot (64 words per load, lane 0 first).",
            "load.hex: the tap sets, 8 words each (nonzero taps t = 3 T i + k + T j, one path position per set):",
        ]
        for index, taps in enumerate(info["loads"]):
            text.append(f"  set {index}: " + ", ".join(f"tap {t} = {value}" for t, value in enumerate(taps) if value))
    text += [
        "",
        "taps.hex: each lane's tap set once adc.hex has ended and zero input has stopped every update, 8 words",
        "per lane (lane 0 first), five 12-bit taps a word, unused slots zero. The last tap change is at the clk_core",
        f"edge {info['settled']} cycles after the capture of the last adc line.",
    ]
    if info["saturated"]:
        text.append("Taps at the 12-bit limit (tap index t = (3 i + j) T + k):")
        for lane in sorted({entry[0] for entry in info["saturated"]}):
            text.append(f"  lane {lane}: " + ", ".join(f"tap {t} = {v}" for target, t, v in info["saturated"]
                                                       if target == lane))
    if info["limits"]:
        text.append("Taps at the positive limit when the burst reaches the lanes, and their final values:")
        for lane, (taps, finals, _) in info["limits"].items():
            moves = [f"tap {t} = {TAP_LIMITS[1]} to {value}" for t, value in zip(taps, finals)]
            text.append(f"  lane {lane}: " + ", ".join(moves))
        text.append(f"Valid symbols with a FIR output at the positive limit of {OUTPUT_LIMIT} (outputs 0, 1, 2):")
        for lane, (_, _, outputs) in info["limits"].items():
            text.append(f"  lane {lane}: " + ", ".join(str(count) for count in outputs))
    text.append("")
    if info["note"]:
        text += [info["note"], ""]
    text += ["Decision errors per lane (fec lines whose 12-bit vector differs from symbols.hex, quadrant applied):"]
    half = info["lines"] // 2
    for lane in info["used"]:
        errors = info["figures"][lane]
        text.append(f"lane {lane}: quadrant {info['quadrants'][lane]}, {int(errors.sum())} of {len(errors)} lines, "
                    f"{int(errors[half:].sum())} of {len(errors) - half} in the second half")
    (folder / "README").write_text("\n".join(text) + "\n")
    return info


if __name__ == "__main__":
    import sys
    write_case(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else f"tests/cases/{sys.argv[1]}")
