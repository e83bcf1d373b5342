from pathlib import Path

import pytest

from model.lane import rotate_decision

WORKLOAD = Path(__file__).resolve().parents[2] / "tests" / "cases" / "workload"
NO_CLAIM = 0xFFFFFFFF


def read_hex(name):
    return [int(line, 16) for line in (WORKLOAD / name).read_text().split()]


def decision_errors():
    """Decision vectors after the convergence line that differ from the transmitted symbols, per lane."""
    meta = read_hex("meta.hex")
    decisions = read_hex("fec.hex")
    symbols = read_hex("symbols.hex")
    lines = meta[1]
    assert len(decisions) == lines and len(symbols) == lines
    # The case makes no error-free claim, so convergence is taken at its middle, as its README counts it
    convergence = meta[3] if meta[3] != NO_CLAIM else lines // 2
    errors = []
    for lane in range(8):
        quadrant = meta[4 + lane] & 3
        errors.append(sum(
            rotate_decision((decisions[n] >> (12 * lane)) & 0xFFF, quadrant) != (symbols[n] >> (12 * lane)) & 0xFFF
            for n in range(convergence, lines)))
    return errors, lines - convergence


@pytest.mark.xfail(strict=True, reason=(
    "all eight subcarriers on: adjacent subcarriers overlap at the channel edges (spacing equal to the symbol rate), "
    "and decisions after line 1,490 of the workload case still differ from the transmitted symbols in 475, 957, "
    "897, 977, 974, 937, 935 and 401 of 1,490 vectors on lanes 0 to 7"))
def test_every_subcarrier_decides_without_error_with_all_eight_on():
    errors, checked = decision_errors()
    print("decision vectors wrong per lane, of", checked, ":", errors)
    assert errors == [0] * 8
