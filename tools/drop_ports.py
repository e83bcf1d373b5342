#!/usr/bin/env python3
# Writes a copy of a flat netlist in which the named output ports are plain wires, for an equivalence check that
# leaves out outputs that only the netlist drives (scan outputs once the chains are stitched). With --latches, the
# scan chain's lockup latches whose names start with that prefix are taken out and their outputs tied low: with
# scan_en held low they feed only scan inputs and the scan outputs, and the checker finds no partner for them in
# the reference.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("ports", nargs="*")
parser.add_argument("--latches", default="")
arguments = parser.parse_args()

text = open(arguments.source).read()
opening = text.index("(", text.index("module ")) + 1
closing = text.index(");", opening)
names = [name.strip() for name in text[opening:closing].split(",")]
for port in arguments.ports:
    if port not in names:
        sys.exit(f"port {port} is not in {arguments.source}")
kept = [name for name in names if name not in arguments.ports]
body = text[closing:]
for port in arguments.ports:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                          count=1, flags=re.M)
    if not count:
        sys.exit(f"port {port} is no output in {arguments.source}")

if arguments.latches:
    outputs = []

    def remove(match):
        pin = re.search(r"\.Q\(\s*([^\s)]+)\s*\)", match.group(0))
        if not pin:
            sys.exit(f"latch {match.group(1)} has no Q pin in {arguments.source}")
        outputs.append(pin.group(1))
        return ""

    pattern = r"^\s*\S+\s+(%s\S*)\s*\(.*?\);\n" % re.escape(arguments.latches)
    body = re.sub(pattern, remove, body, flags=re.M | re.S)
    ties = "".join(f" assign {net} = 1'b0;\n" for net in outputs)
    end = body.rindex("endmodule")
    body = body[:end] + ties + body[end:]
    print(f"{len(outputs)} lockup latches taken out")

open(arguments.target, "w").write(text[:opening] + ",\n    ".join(kept) + body)
