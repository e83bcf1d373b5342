#!/usr/bin/env python3

import argparse
import statistics
import sys

# Requirement
INSERTION_LIMIT_PS = {"clk_core": 595.0, "clk_half": 714.0}
LANE_SKEW_LIMIT_PS = 80.0
FLAT_SKEW_LIMIT_PS = 100.0

# Specification's clock budgets
LANE_INSERTION_BUDGET_PS = 260.0
TOP_TO_BLOCK_PIN_BUDGET_PS = 300.0
TOP_BALANCE_PS = 20.0
TAP_BANK_LEAD_AIM_PS = 60.0


class ReadError(Exception):
    pass


def read_arrivals(path):
    table = {"header": {}, "port": {}, "block_pin": {}, "register": {}, "macro_pin": {}, "macro_driver": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind in ("level", "mode", "corner"):
                    table["header"][kind] = words[1]
                elif kind in ("port", "block_pin", "macro_pin"):
                    table[kind][words[1]] = (float(words[2]), float(words[3]))
                elif kind == "register":
                    table["register"][words[1]] = (float(words[2]), float(words[3]), words[4].split(","), words[5])
                elif kind == "macro_driver":
                    table["macro_driver"].setdefault(words[1], []).append(words[2])
                elif kind == "end":
                    ended = True
                else:
                    raise ReadError(f"{path}:{number}: unknown line '{line.strip()}'")
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not ended:
        raise ReadError(f"{path}: no end line, the run stopped early")
    for key in ("level", "corner"):
        if key not in table["header"]:
            raise ReadError(f"{path}: no {key} line")
    if len(table["port"]) != 1:
        raise ReadError(f"{path}: expected one clock port, found {len(table['port'])}")
    if not table["register"]:
        raise ReadError(f"{path}: no registers")
    return table


def nominal(arrival):
    """Midway between the late and the early arrival, which removes the derates' spread from skew."""
    return (arrival[0] + arrival[1]) / 2


def owner(pin, blocks):
    """The block copy that holds a pin, or the top."""
    for block in blocks:
        if pin.startswith(block + "/"):
            return block
    return ""


class Judge:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def item(self, name, ok, text):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {self.level}:{name} {text}")

    def note(self, name, text):
        print(f"NOTE {self.level}:{name} {text}")


def judge(table):
    level = table["header"]["level"]
    judge = Judge(level)
    root = next(iter(table["port"].values()))
    registers = table["register"]

    unclocked = [pin for pin, entry in registers.items() if entry[2] == [""] or entry[2] == []]
    if unclocked:
        raise ReadError(f"{len(unclocked)} registers have no clock, first {unclocked[0]}")
    for clock in INSERTION_LIMIT_PS:
        if not any(clock in entry[2] for entry in registers.values()):
            raise ReadError(f"no register on {clock}")

    blocks = sorted(pin.rsplit("/", 1)[0] for pin in table["block_pin"])
    by_owner = {}
    for pin, entry in registers.items():
        by_owner.setdefault(owner(pin, blocks), []).append(entry)

    # Insertion from the level's clock pin, at the latest register with the late derate
    for clock, limit in INSERTION_LIMIT_PS.items():
        latest = max(entry[0] for entry in registers.values() if clock in entry[2]) - root[0]
        if blocks:
            judge.item(f"insertion_{clock}", latest <= limit,
                       f"{latest:.1f} ps (latest register from the block pin, late derate; limit {limit:g} ps)")
        else:
            judge.item(f"insertion_{clock}", latest <= LANE_INSERTION_BUDGET_PS,
                       f"{latest:.1f} ps (latest register from the clock pin, late derate; "
                       f"budget {LANE_INSERTION_BUDGET_PS:g} ps, requirement {limit:g} ps at the top)")

    # Skew inside each lane, both domains as one
    lanes = blocks if blocks else [""]
    worst_lane = max(lanes, key=lambda lane: spread(by_owner.get(lane, [])))
    lane_skew = spread(by_owner.get(worst_lane, []))
    where = f" in {worst_lane}" if blocks else ""
    judge.item("lane_skew", lane_skew <= LANE_SKEW_LIMIT_PS,
               f"{lane_skew:.1f} ps{where} (both domains as one, nominal arrivals; limit {LANE_SKEW_LIMIT_PS:g} ps)")

    if not blocks:
        return judge.failed

    missing = [lane for lane in blocks if not by_owner.get(lane)]
    if missing or not by_owner.get(""):
        raise ReadError(f"no registers in {missing or 'the top'}")

    # Flat skew through the hierarchy
    flat_skew = spread(list(registers.values()))
    judge.item("flat_skew", flat_skew <= FLAT_SKEW_LIMIT_PS,
               f"{flat_skew:.1f} ps (every register of the top and the lanes, nominal arrivals; "
               f"limit {FLAT_SKEW_LIMIT_PS:g} ps)")

    # Top to the lane clock pins
    latest_pin, latest_arrival = max(table["block_pin"].items(), key=lambda item: item[1][0])
    top_to_pin = latest_arrival[0] - root[0]
    judge.item("top_to_block_pin", top_to_pin <= TOP_TO_BLOCK_PIN_BUDGET_PS,
               f"{top_to_pin:.1f} ps at {latest_pin} (late derate; budget {TOP_TO_BLOCK_PIN_BUDGET_PS:g} ps)")

    # Top registers balanced to the lanes' register arrival
    top_mean = statistics.fmean(nominal(entry) for entry in by_owner[""])
    lane_mean = statistics.fmean(nominal(entry) for lane in blocks for entry in by_owner[lane])
    judge.item("top_balance", abs(top_mean - lane_mean) <= TOP_BALANCE_PS,
               f"{top_mean - lane_mean:+.1f} ps (mean top register {top_mean:.1f} against mean lane register "
               f"{lane_mean:.1f} ps; limit {TOP_BALANCE_PS:g} ps)")

    # Tap-bank clock pins ahead of the registers that drive them
    # The lead is the tree's aim, not a limit: sign-off and the hold report judge the tap-bank pins' paths.
    for pin, arrival in sorted(table["macro_pin"].items()):
        drivers = [registers[driver] for driver in table["macro_driver"].get(pin, []) if driver in registers]
        if not drivers:
            judge.item(f"tap_bank_lead:{pin}", False, "no register drives this clock pin's inputs")
            continue
        lead = statistics.fmean(nominal(entry) for entry in drivers) - nominal(arrival)
        judge.note(f"tap_bank_lead:{pin}", f"{lead:.1f} ps ahead of {len(drivers)} driving registers "
                   f"(aim {TAP_BANK_LEAD_AIM_PS:g} ps)")
    if not table["macro_pin"]:
        raise ReadError("no tap-bank clock pins at the top")
    return judge.failed


def spread(entries):
    if not entries:
        raise ReadError("a group of registers is empty")
    arrivals = [nominal(entry) for entry in entries]
    return max(arrivals) - min(arrivals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="file written by checks/clock_tree.tcl")
    args = parser.parse_args()
    try:
        table = read_arrivals(args.arrivals)
        failed = judge(table)
    except (OSError, ReadError) as error:
        print(f"FAIL clock_targets could not be read: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
