import numpy as np

SAMPLES_PER_CYCLE = 10
LANES = 8
COMPONENTS = 3
# Edges from the capture of a cycle to the bus register, counting the capture; cycles behind one bus word
LATENCY = 12
HISTORY_CYCLES = 9

# Half-band odd taps 2*c_i in units of 2^-10, taps at offsets +-(2i - 1)
HALF_BAND = (656, -216, 125, -82, 50, -30, 9)
HALF_BAND_SHIFT = 10

# Polyphase prototype, first half of 30 symmetric taps, units of 2^-6
PROTOTYPE_HALF = (-8, -12, -12, -12, -10, -5, 5, 17, 33, 48, 68, 80, 96, 112, 112)
PROTOTYPE = PROTOTYPE_HALF + PROTOTYPE_HALF[::-1]
PROTOTYPE_SHIFT = 6
BRANCHES = 10
TAPS_PER_BRANCH = 3

# Winograd five-point constants in units of 2^-6: 4*(cos u - cos 2u)/2, 4*sin u, 4*sin 2u
DFT_HALF_DIFFERENCE = 143
DFT_SIN_1 = 243
DFT_SIN_2 = 150
DFT_SHIFT = 6

OUTPUT_LIMIT = 255

# Lane k carries subcarrier m = k + 1 on bin (m - 5) mod 10
LANE_BIN = tuple((k + 1 - 5) % 10 for k in range(LANES))


def negate_saturated(value):
    return np.where(value == -128, 127, -value)


def cycle_parity(cycles, reset_lines=0):
    """Parity register seen by each cycle: held at 1 for cycles captured before the channelizer leaves reset."""
    parity = np.arange(cycles) % 2
    parity[:reset_lines] = 1
    return parity


def mix(adc, parity):
    """fs/4 mix of int8 samples; adc[c, i] for cycle c, sample i. Returns the flat mixed sequence."""
    i = np.tile(np.arange(SAMPLES_PER_CYCLE), adc.shape[0])
    x = adc.reshape(-1).astype(np.int64)
    odd_cycle = np.repeat(parity, SAMPLES_PER_CYCLE) == 1
    quarter = np.where(i % 2 == 0, (i // 2) % 2 == 1, ((i - 1) // 2) % 2 == 0)
    # (-j)^n with n = 10c + i: even n gives (-1)^(n/2) on I, odd n gives -(-1)^((n-1)/2) on Q
    negate = quarter ^ odd_cycle
    return np.where(negate, negate_saturated(x), x)


def half_band(mixed):
    """Half-band low-pass, decimation 2. Output k is centred on mixed sample 2k, in half-LSB units."""
    total = len(mixed)
    outputs = total // 2
    padded = np.concatenate([np.zeros(16, np.int64), mixed, np.zeros(16, np.int64)])
    k = np.arange(outputs)
    centre = 2 * k + 16
    acc = np.zeros(outputs, np.int64)
    for i, coefficient in enumerate(HALF_BAND):
        offset = 2 * i + 1
        acc += coefficient * (padded[centre - offset] + padded[centre + offset])
    quadrature = (acc + (1 << (HALF_BAND_SHIFT - 1))) >> HALF_BAND_SHIFT
    in_phase = padded[centre]
    return in_phase, quadrature


def channelize_component(adc, reset_lines=0):
    """adc[c, i] int8 of one component. Returns out[c, lane] (I, Q) as int arrays [cycles, 8, 2].

    out[c] is the bus word derived from cycles <= c; it appears on sc_data LATENCY cycles after
    cycle c was on the pins.
    """
    cycles = adc.shape[0]
    mixed = mix(adc, cycle_parity(cycles, reset_lines))
    w_i, w_q = half_band(mixed)
    # Group of cycle c holds half-band outputs k = 5c - 6 .. 5c - 2; newest index N_c = 5c - 2
    pad = 48
    w_i = np.concatenate([np.zeros(pad, np.int64), w_i])
    w_q = np.concatenate([np.zeros(pad, np.int64), w_q])
    c = np.arange(cycles)
    newest = 5 * c - 2 + pad
    branch = np.zeros((cycles, BRANCHES, 2), np.int64)
    for r in range(BRANCHES):
        acc_i = np.zeros(cycles, np.int64)
        acc_q = np.zeros(cycles, np.int64)
        for k in range(TAPS_PER_BRANCH):
            tap = r + BRANCHES * k
            index = newest - tap
            valid = index >= 0
            acc_i += PROTOTYPE[tap] * np.where(valid, w_i[np.maximum(index, 0)], 0)
            acc_q += PROTOTYPE[tap] * np.where(valid, w_q[np.maximum(index, 0)], 0)
        half = 1 << (PROTOTYPE_SHIFT - 1)
        branch[:, r, 0] = (acc_i + half) >> PROTOTYPE_SHIFT
        branch[:, r, 1] = (acc_q + half) >> PROTOTYPE_SHIFT
    # The phase correction reads the parity register five cycles later than the mix does
    later = cycle_parity(cycles + 5, reset_lines)[5:]
    return dft(branch, later ^ 1)


def dft(branch, phase):
    """Bins of the eight subcarriers from branch outputs u_r [cycles, 10, 2]."""
    # Branch r sits at DFT input (r + 2) mod 10 so that bins are referenced to absolute time
    z = np.zeros_like(branch)
    for r in range(BRANCHES):
        z[:, (r + 2) % BRANCHES] = branch[:, r]
    sign = np.where(phase == 1, -1, 1)[:, None]
    even = np.stack([z[:, 2 * n] + z[:, (2 * n + 5) % 10] for n in range(5)], axis=1)
    odd = np.stack([(z[:, 2 * n] - z[:, (2 * n + 5) % 10]) * sign for n in range(5)], axis=1)
    even_bins = five_point(even, True)
    odd_bins = five_point(odd, False)
    bins = {0: even_bins[0], 6: even_bins[1], 2: even_bins[2], 8: even_bins[3],
            1: odd_bins[1], 7: odd_bins[2], 3: odd_bins[3], 9: odd_bins[4]}
    out = np.zeros((branch.shape[0], LANES, 2), np.int64)
    for lane in range(LANES):
        out[:, lane] = np.clip(bins[LANE_BIN[lane]], -OUTPUT_LIMIT, OUTPUT_LIMIT)
    return out


def five_point(x, with_dc):
    """Five-point DFT with kernel e^{+j 2 pi k n / 5}; returns dict k -> rounded output [cycles, 2]."""
    x0 = x[:, 0]
    t5 = x[:, 1] + x[:, 2] + x[:, 3] + x[:, 4]
    d = x[:, 1] - x[:, 2] - x[:, 3] + x[:, 4]
    t3 = x[:, 1] - x[:, 4]
    t4 = x[:, 2] - x[:, 3]
    half = 1 << (DFT_SHIFT - 1)
    base = ((x0 << 2) - t5) << DFT_SHIFT
    r1 = (base + DFT_HALF_DIFFERENCE * d + half) >> DFT_SHIFT
    r2 = (base - DFT_HALF_DIFFERENCE * d + half) >> DFT_SHIFT
    e1 = (DFT_SIN_1 * t3 + DFT_SIN_2 * t4 + half) >> DFT_SHIFT
    e2 = (DFT_SIN_2 * t3 - DFT_SIN_1 * t4 + half) >> DFT_SHIFT
    out = {}
    # R and E carry two bits below the branch units, which carry one below the output
    def finish(real, imag):
        return np.stack([(real + 4) >> 3, (imag + 4) >> 3], axis=1)
    out[1] = finish(r1[:, 0] - e1[:, 1], r1[:, 1] + e1[:, 0])
    out[4] = finish(r1[:, 0] + e1[:, 1], r1[:, 1] - e1[:, 0])
    out[2] = finish(r2[:, 0] - e2[:, 1], r2[:, 1] + e2[:, 0])
    out[3] = finish(r2[:, 0] + e2[:, 1], r2[:, 1] - e2[:, 0])
    if with_dc:
        f0 = x0 + t5
        out[0] = (f0 + 1) >> 1
    return out


def channelize(adc, reset_lines=0):
    """adc[c, component, i] int8. Returns sc[c, lane, component, 2] (I, Q) ints.

    reset_lines is the number of leading cycles captured while the channelizer's core_rst_n input is still low
    (2 when cycle 0 is the cycle of the pin release, because of the reset synchronizer).
    """
    adc = np.asarray(adc, np.int64)
    out = np.zeros((adc.shape[0], LANES, COMPONENTS, 2), np.int64)
    for component in range(COMPONENTS):
        out[:, :, component] = channelize_component(adc[:, component], reset_lines)
    return out


def pack_lane(sc_lane):
    """sc_lane[component, 2] -> 54-bit bus word: component c in [18c+17:18c], I low, Q high."""
    word = 0
    for component in range(COMPONENTS):
        for rail in range(2):
            word |= (int(sc_lane[component, rail]) & 0x1FF) << (18 * component + 9 * rail)
    return word
