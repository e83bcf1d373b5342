#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

HEAD = 64          # bits of 0011 at the start of each pattern
RANDOM = 96        # random bits after them that must also come out
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        chain, position, instance, cell, branch, inverting = fields
        chains.setdefault(int(chain), []).append(
            {"position": int(position), "instance": instance, "cell": cell, "branch": branch, "inverting": inverting}
        )
    for entries in chains.values():
        entries.sort(key=lambda entry: entry["position"])
    return chains


def reference(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


# The spare flops of the spare clusters are scan flops in no chain: their data, scan input and scan enable are tied
# low, and a later fix joins one to a chain with metal alone.
SPARE_FLOP = re.compile(r"^spare_\d{3}_flop_\w+$")


def scan_flops(netlist):
    """Instances of scan flops in a netlist, by name as the listing spells it, spare flops left out."""
    text = Path(netlist).read_text()
    names = {match.group(1).lstrip("\\") for match in re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\(", text, re.M)}
    return {name for name in names if not SPARE_FLOP.match(name)}


def instance_text(text, name):
    """Start and end of one instance's connections in a netlist."""
    match = re.search(r"\s" + re.escape(reference(name).rstrip()) + r"\s*\(", text)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    return match.start(), text.index(");", match.end())


def bypass(netlist, chain, position, out):
    """Netlist copy in which the flop after the given position takes its scan input from the flop before it."""
    entries = [entry for entry in chain if entry["inverting"] == "1"]
    at = next(index for index, entry in enumerate(entries) if entry["position"] == position)
    text = Path(netlist).read_text()
    start, end = instance_text(text, entries[at]["instance"])
    source = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = instance_text(text, entries[at + 1]["instance"])
    block = re.sub(r"\.SI\([^)]*\)", ".SI(" + source + ")", text[start:end])
    Path(out).write_text(text[:start] + block + text[end:])


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    block_chains = read_chains(args.block_chains) if args.block_chains else {}
    netlist = args.netlist

    # Bad cases
    if args.bad:
        for line in Path(args.bad).read_text().splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "swap":
                chain, first, second = (int(field) for field in fields[1:4])
                entries = chains[chain]
                entries[first]["instance"], entries[second]["instance"] = (
                    entries[second]["instance"],
                    entries[first]["instance"],
                )
            elif fields[0] == "spare":
                chain, position = (int(field) for field in fields[1:3])
                text = Path(args.netlist).read_text()
                names = sorted(match.group(1) for match in re.finditer(r"^\s*SDF\w+\s+(spare_\d{3}_flop_\w+)\s*\(",
                                                                         text, re.M))
                if not names:
                    sys.exit(f"{args.bad}: the netlist has no spare flop")
                chains[chain][position]["instance"] = names[0]
            elif fields[0] == "bypass":
                netlist = str(out / "bypassed.v")
                bypass(args.netlist, chains[int(fields[1])], int(fields[2]), netlist)
            else:
                sys.exit(f"{args.bad}: unknown change {fields[0]}")

    # Every scan flop in exactly one chain
    problems = []
    listed = [entry["instance"] for entries in chains.values() for entry in entries if entry["inverting"] == "1"]
    found = scan_flops(netlist)
    spares_listed = [name for name in listed if SPARE_FLOP.match(name)]
    if spares_listed:
        problems.append(f"the listing puts {len(spares_listed)} spare flops in a chain, first {spares_listed[0]}")
    if sorted(listed) != sorted(found):
        problems.append(
            f"the listing names {len(listed)} scan flops ({len(set(listed))} different), the netlist has {len(found)}"
        )
    if block_chains:
        block_listed = [entry["instance"] for entry in block_chains[0] if entry["inverting"] == "1"]
        block_found = scan_flops(args.block_netlist)
        if sorted(block_listed) != sorted(block_found):
            problems.append(f"the block listing names {len(block_listed)} scan flops, its netlist has {len(block_found)}")

    # Flops of each chain in shift order, with the path the simulator knows them by
    expected = {"chains": {}, "problems": problems}
    for chain, entries in sorted(chains.items()):
        flops = []
        latches = 0
        for entry in entries:
            if entry["inverting"] == "1":
                flops.append("dut." + reference(entry["instance"]))
            elif entry["inverting"] == "0":
                latches += 1
            else:
                for inner in block_chains[0]:
                    if inner["inverting"] == "1":
                        flops.append("dut." + entry["instance"] + "." + reference(inner["instance"]))
                    else:
                        latches += 1
        expected["chains"][chain] = {"flops": flops, "latches": latches}

    # Patterns: 0011 repeated, a random block, random bits, and 0011 at the end so that the first two flops of
    # each chain always end with different values
    longest = max(len(data["flops"]) for data in expected["chains"].values())
    cycles = (longest + HEAD + RANDOM + 3) // 4 * 4
    for chain, data in expected["chains"].items():
        generator = random.Random(1000 + chain)
        pattern = [(index // 2) % 2 for index in range(HEAD)]
        pattern += [generator.randint(0, 1) for _ in range(cycles - HEAD - 4)]
        pattern += [0, 0, 1, 1]
        data["pattern"] = pattern
    expected["cycles"] = cycles

    width = max(expected["chains"]) + 1
    with open(out / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            bits = ["0"] * width
            for chain, data in expected["chains"].items():
                bits[width - 1 - chain] = str(data["pattern"][cycle])
            handle.write("".join(bits) + "\n")

    with open(out / "scan_probe.svh", "w") as handle:
        handle.write("// Generated by tests/scan/scan_shift.py from the chain listing\n")
        for chain, data in expected["chains"].items():
            for index, flop in enumerate(data["flops"], 1):
                handle.write(f'$fdisplay(probe, "{chain} {index} %b", {flop}.QN);\n')

    (out / "expected.json").write_text(json.dumps(expected))
    (out / "netlist.txt").write_text(netlist + "\n")
    (out / "cycles.txt").write_text(f"{cycles}\n")
    print(f"scan shift: {len(expected['chains'])} chains, longest {longest} flops, {cycles} cycles")


def judge(args):
    folder = Path(args.dir)
    expected = json.loads((folder / "expected.json").read_text())
    cycles = expected["cycles"]
    trace = (folder / "trace.txt").read_text().split()
    probe = {}
    for line in (folder / "probe.txt").read_text().splitlines():
        chain, index, value = line.split()
        probe[(chain, int(index))] = value

    failures = list(expected["problems"])
    if len(trace) != cycles + 1:
        failures.append(f"the trace has {len(trace)} samples, not {cycles + 1}")
        trace += ["x" * len(trace[0] if trace else "x")] * (cycles + 1 - len(trace))

    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7} {'arrival':>8} {'bits out':>8} {'flop states':>11}")
    for chain, data in expected["chains"].items():
        length = len(data["flops"])
        parity = length % 2
        pattern = data["pattern"]
        column = -1 - int(chain)
        samples = [line[column] for line in trace]

        # Nothing known comes out before the first bit has passed every flop
        early = [cycle for cycle in range(min(length, cycles + 1)) if samples[cycle] in "01"]
        arrival = str(length) if not early else str(early[0])
        wrong_out = [
            cycle for cycle in range(length, cycles + 1) if samples[cycle] != str(pattern[cycle - length] ^ parity)
        ]
        checked = cycles + 1 - length

        # Flop at index i holds the bit shifted in i cycles before the end, inverted once for each flop up to it
        wrong_state = [
            index
            for index in range(1, length + 1)
            if probe.get((chain, index)) != str(pattern[cycles - index] ^ (index % 2))
        ]

        print(
            f"{chain:>5} {length:>6} {data['latches']:>7} {'yes' if parity else 'no':>7} {arrival:>8} "
            f"{checked - len(wrong_out):>4}/{checked:<3} {length - len(wrong_state):>5}/{length:<5}"
        )
        if early:
            failures.append(f"chain {chain}: a known value comes out at cycle {early[0]}, before the chain length {length}")
        if wrong_out:
            failures.append(f"chain {chain}: {len(wrong_out)} wrong bits at scan_out, first at cycle {wrong_out[0]}")
        if wrong_state:
            first = data["flops"][wrong_state[0] - 1]
            failures.append(f"chain {chain}: {len(wrong_state)} flops hold the wrong bit, first {first} at {wrong_state[0]}")

    for failure in failures:
        print("FAIL: " + failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"scan shift of {args.level}: {verdict}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--chains", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--block-chains")
    step.add_argument("--block-netlist")
    step.add_argument("--bad")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--dir", required=True)
    step.add_argument("--level", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
