import numpy as np

from model import channelizer
from model.lane import Lane

# ADC line 0 is on the pins in the cycle in which core_rst_n rises (after edge E0). The reset synchronizer
# releases the channelizer and the lanes from edge E2, so lane cycle 0 is [E2, E3).
RESET_LINES = 2
LANE_CYCLE_OF_LINE0 = -2
# Line c is captured at E(c + 1) and reaches the bus register at E(c + 12), the start of lane cycle c + 10
BUS_DELAY = channelizer.LATENCY - 2
GATHER_STAGES = 2


def lane_samples(sc, lane, cycles):
    """sc_data of one lane per lane cycle as lists of three complex samples; zeros before the bus fills."""
    samples = []
    for m in range(cycles):
        c = m - BUS_DELAY
        if c < 0:
            samples.append([0j, 0j, 0j])
            continue
        samples.append([complex(int(sc[c, lane, j, 0]), int(sc[c, lane, j, 1])) for j in range(3)])
    return samples


def half_enable_pattern(cycles, early_edge=False):
    """clk_half edges end the even lane cycles from 2 on; early_edge adds the one that may end cycle 0."""
    pattern = [m >= 2 and m % 2 == 0 for m in range(cycles)]
    if early_edge and cycles > 0:
        pattern[0] = True
    return pattern


def configure(model, writes):
    """Lane register writes taken before the core reset that starts a case; the core reset keeps them."""
    zero = [0j, 0j, 0j]
    for address, value in writes:
        model.write_register(address, value)
        model.step_symbol(zero, zero)


def run(adc, early_edge=False, lanes=range(8), registers=()):
    """Runs the chain on converter lines adc[c, component, i].

    registers lists (lane, register, value) writes made before the core reset is released.
    Returns a dict with per clk_half edge lists: 'edge' (clk_core edge number E), 'fec_data' (96-bit),
    'fec_valid' (8 bits), 'newest_line' (ADC line of the newest sample behind that fec_data) and the lanes.
    """
    sc = channelizer.channelize(adc, reset_lines=RESET_LINES)
    cycles = adc.shape[0] + LANE_CYCLE_OF_LINE0
    pattern = half_enable_pattern(cycles, early_edge)
    models = {}
    steps = {}
    for lane in lanes:
        model = Lane()
        configure(model, [(address, value) for target, address, value in registers if target == lane])
        outputs = model.run_cycles(lane_samples(sc, lane, cycles), pattern)
        models[lane] = model
        steps[lane] = outputs
    start = models[lanes[0]].phase_index
    count = min(len(steps[lane]) for lane in lanes)
    result = {"edge": [], "fec_data": [], "fec_valid": [], "newest_line": [], "symbol": [], "lanes": models,
              "start": start}
    for i in range(GATHER_STAGES, count):
        data = 0
        valid = 0
        for lane in lanes:
            dec_data, dec_valid = steps[lane][i - GATHER_STAGES]
            data |= dec_data << (12 * lane)
            valid |= int(dec_valid) << lane
        # clk_half edge i ends lane cycle start + 2i, which is clk_core edge E(3 + start + 2i)
        result["edge"].append(3 + start + 2 * i)
        result["fec_data"].append(data)
        result["fec_valid"].append(valid)
        # dec_data of step i - 2 is symbol n = i - 6, whose newest sample is x_even(n) at lane cycle start + 2n
        symbol = i - GATHER_STAGES - 4
        result["symbol"].append(symbol)
        result["newest_line"].append(start + 2 * symbol - BUS_DELAY)
    return result


def latency_cycles(result):
    """clk_core cycles from the edge that captures the newest sample to the fec_clk edge after which it is valid."""
    edge = np.array(result["edge"])
    capture = np.array(result["newest_line"]) + 1
    values = set((edge - capture).tolist())
    if len(values) != 1:
        raise ValueError("latency is not fixed")
    return values.pop()
