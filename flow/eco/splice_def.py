"""Copies the wiring of the nets that an ECO routed from the router's scratch DEF into the edited DEF."""
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    start = lines.index(next(line for line in lines if re.match(r"NETS \d+ ;", line)))
    end = lines.index("END NETS\n", start)
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"splice: unexpected line {index + 1} in NETS: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

edited = open(args.edited).readlines()
routed = open(args.routed).readlines()
changed = [name for name in open(args.nets).read().split() if name]
edited_entries = net_entries(edited)
routed_entries = net_entries(routed)

def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)

replacements = {}
for name in changed:
    key = def_name(name)
    if key not in edited_entries or key not in routed_entries:
        raise SystemExit(f"splice: net {name} missing from the {'edited' if key not in edited_entries else 'routed'} DEF")
    first, last = routed_entries[key]
    entry = routed[first:last]
    if not any("ROUTED" in line for line in entry):
        raise SystemExit(f"splice: net {name} has no wiring in the routed DEF")
    replacements[edited_entries[key][0]] = (edited_entries[key][1], entry)

out = []
index = 0
while index < len(edited):
    if index in replacements:
        end, entry = replacements[index]
        out.extend(entry)
        index = end
    else:
        out.append(edited[index])
        index += 1
open(args.out, "w").writelines(out)
print(f"splice: {len(replacements)} nets take the routed wiring")
