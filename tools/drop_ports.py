#!/usr/bin/env python3
# Writes a copy of a flat netlist in which the named output ports are plain wires, for an equivalence check that
# leaves out outputs that only the netlist drives (scan outputs once the chains are stitched).
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
opening = text.index("(", text.index("module ")) + 1
closing = text.index(");", opening)
names = [name.strip() for name in text[opening:closing].split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"port {port} is not in {source}")
kept = [name for name in names if name not in ports]
body = text[closing:]
for port in ports:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                          count=1, flags=re.M)
    if not count:
        sys.exit(f"port {port} is no output in {source}")
open(target, "w").write(text[:opening] + ",\n    ".join(kept) + body)
