#!/usr/bin/env python3

import argparse
import sys

GROUPS = {
    "func": ["core_to_half", "half_to_core", "sram_pins"],
    "shift": ["scan_shift"],
}


class ReadError(Exception):
    pass


def slack(word):
    return None if word == "none" else float(word)


def read_results(path):
    results = {"groups": {}, "unannotated": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("level", "mode", "corner"):
                    results[words[0]] = words[1]
                elif words[0] == "block_copies":
                    results["block_copies"] = int(words[1])
                elif words[0] == "block_half_gates":
                    results["block_half_gates"] = int(words[1])
                    results["block_half_defined"] = int(words[3])
                elif words[0] == "unannotated_loaded_driver":
                    results["unannotated"].append(words[1])
                elif words[0] == "unannotated_loaded_drivers":
                    results["unannotated_count"] = int(words[1])
                elif words[0] in ("setup_wns_ps", "hold_wns_ps"):
                    check = words[0].split("_")[0]
                    results[check] = (slack(words[1]), int(words[3]))
                elif words[0] in ("setup_worst_path", "hold_worst_path"):
                    results[words[0]] = f"{words[1]} to {words[2]}"
                elif words[0] == "group":
                    results["groups"][words[1]] = slack(words[3])
                elif words[0] == "end":
                    ended = True
                else:
                    raise ReadError(f"{path}:{number}: unknown line '{line.strip()}'")
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not ended:
        raise ReadError(f"{path}: no end line, the run stopped early")
    for key in ("level", "mode", "corner", "block_copies", "unannotated_count", "setup", "hold"):
        if key not in results:
            raise ReadError(f"{path}: no {key} line")
    if results["mode"] not in GROUPS:
        raise ReadError(f"{path}: unknown mode {results['mode']}")
    for group in GROUPS[results["mode"]]:
        if group not in results["groups"]:
            raise ReadError(f"{path}: no hold figure for the group {group}")
    return results


def judge(results, blocks):
    """Items of one flat run; the number that failed."""
    name = f"{results['level']}:flat_{results['mode']}_{results['corner']}"
    failed = 0

    # The run must have read every copy with its parasitics and its own clk_half
    problems = []
    if results["block_copies"] != blocks:
        problems.append(f"{results['block_copies']} block copies, expected {blocks}")
    if blocks and results["mode"] == "func":
        if results.get("block_half_gates") != blocks or results.get("block_half_defined") != 1:
            problems.append("the block copies' clk_half gates were not joined to clk_half")
    if results["unannotated_count"]:
        problems.append(f"{results['unannotated_count']} loaded drivers without parasitics, "
                        f"first {results['unannotated'][0] if results['unannotated'] else '?'}")
    if problems:
        print(f"FAIL {name}:inputs {'; '.join(problems)}")
        failed += 1

    for check in ("setup", "hold"):
        worst, failing = results[check]
        if worst is None:
            print(f"FAIL {name}:{check} no path was timed")
            failed += 1
            continue
        ok = worst >= 0 and failing == 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}:{check} worst slack {worst:.1f} ps, "
              f"{failing} failing endpoints (limit 0 ps), from {results.get(check + '_worst_path', '?')}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", help="files written by checks/flat_timing.tcl")
    parser.add_argument("--blocks", type=int, required=True, help="hardened block copies that the top holds")
    args = parser.parse_args()

    failed = 0
    for path in args.results:
        try:
            results = read_results(path)
        except (OSError, ReadError) as error:
            print(f"FAIL flat_timing could not be read: {error}")
            failed += 1
            continue
        failed += judge(results, args.blocks)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
