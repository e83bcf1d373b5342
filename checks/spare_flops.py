#!/usr/bin/env python3
"""Holds a placed or routed DEF's spare flops to their clock branches, ties and reach."""

import argparse
import fnmatch
import re
import sys

from floorplan_check import SPARE_NAME, SPARE_TIE_NET, Def, box_of, flow_settings, read_lefs

FLOP_NAME = re.compile(r"^spare_(\d{3})_flop_(\w+)$")
SCAN_FLOP = re.compile(r"^SDFH")
REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FAMILY = re.compile(r"x\d+\w*$")
TIED = ("D", "SI", "SE")
DEPTH = 64


def faults_text(faults):
    return f"; {len(faults)} {'fault' if len(faults) == 1 else 'faults'}: {'; '.join(faults[:4])}" if faults else ""


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, good, name, detail):
        self.failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")


def clock_roots(text):
    """SPARE_CLOCKS: domain and instance/pin pairs."""
    words = text.split()
    if not words or len(words) % 2:
        raise ValueError(f"SPARE_CLOCKS '{text}' is not domain and pin pairs")
    roots = {}
    for domain, pin in zip(words[::2], words[1::2]):
        inst, _, name = pin.rpartition("/")
        if not inst:
            raise ValueError(f"SPARE_CLOCKS pin '{pin}' has no instance")
        roots[(inst, name)] = domain
    return roots


class Netlist:
    def __init__(self, design, pins):
        self.design = design
        self.pins = pins
        self.pin_net = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net
                if owner == "PIN":
                    continue
                master = design.components[owner][0] if owner in design.components else None
                if master and self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
        for net, connections in design.nets.items():
            if net not in self.driver:
                ports = [pin for owner, pin in connections if owner == "PIN"]
                if ports:
                    self.driver[net] = ("PIN", ports[0])

    def direction(self, master, pin):
        return self.pins.get(master, {}).get(pin, ["", ""])[0]

    def master(self, inst):
        return self.design.components[inst][0]

    def inputs(self, inst):
        master = self.master(inst)
        return [pin for pin, (direction, use) in self.pins.get(master, {}).items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def copies(self, roots):
        """Roots and the copies that the tree builder made of them: cells of the same function, with the same pin
        as output and every input on the same net as the root's. A root with an open input has no copies."""
        found = dict(roots)
        for (inst, pin), domain in roots.items():
            if inst not in self.design.components:
                continue
            family = FAMILY.sub("", self.master(inst))
            inputs = {name: self.pin_net.get((inst, name)) for name in self.inputs(inst)}
            if not all(inputs.values()):
                continue
            for other, (master, _) in self.design.components.items():
                if other != inst and FAMILY.sub("", master) == family and \
                        {name: self.pin_net.get((other, name)) for name in self.inputs(other)} == inputs:
                    found[(other, pin)] = domain
        return found

    def trace(self, inst, pin, roots):
        """The clock pin's source through buffers and inverters: the end reached, the cells passed, the inversions."""
        passed, inversions = [], 0
        net = self.pin_net.get((inst, pin))
        for _ in range(DEPTH):
            if net is None:
                return ("open", f"{inst}/{pin}" if not passed else passed[-1]), passed, inversions
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), passed, inversions
            owner, out = source
            if owner == "PIN":
                return ("port", out), passed, inversions
            if source in roots:
                return ("root", roots[source]), passed, inversions
            master = self.master(owner)
            if not (BUFFER.match(master) or INVERTER.match(master)) or len(self.inputs(owner)) != 1:
                return ("cell", f"{owner}/{out} ({master})"), passed, inversions
            passed.append(owner)
            inversions += bool(INVERTER.match(master))
            net = self.pin_net.get((owner, self.inputs(owner)[0]))
        return ("deep", f"more than {DEPTH} cells"), passed, inversions


def centre(design, sizes, name):
    box = box_of(design, sizes, name)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings, for SPARE_CLOCKS")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--near", nargs="*", default=[], help="register patterns that need spare flops near")
    parser.add_argument("--reach", type=float, default=20.0, help="um, x plus y between centres")
    args = parser.parse_args()

    try:
        settings = flow_settings(args.config)
        roots = clock_roots(settings.get("SPARE_CLOCKS", ""))
        design = Def(args.def_path)
        sizes, pins = read_lefs(args.lef)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL read: {error}")
        print(f"spare flops of {args.level}: FAIL")
        return 1
    domains = sorted(set(roots.values()))
    netlist = Netlist(design, pins)
    missing = [f"{inst}/{pin}" for inst, pin in roots if inst not in design.components]
    roots = netlist.copies(roots)
    report = Report()

    # FLOPS OF EVERY CLUSTER
    clusters = sorted({int(match.group(1)) for match in map(SPARE_NAME.match, design.components) if match})
    flops = {}
    for name in design.components:
        match = FLOP_NAME.match(name)
        if match:
            flops[name] = (int(match.group(1)), match.group(2))
    wrong = []
    for number in clusters:
        for domain in domains:
            name = f"spare_{number:03d}_flop_{domain}"
            if name not in flops:
                wrong.append(f"spare_{number:03d} has no {domain} flop")
    for name, (number, domain) in sorted(flops.items()):
        master, location = design.components[name]
        if domain not in domains:
            wrong.append(f"{name} names no domain of SPARE_CLOCKS")
        if not SCAN_FLOP.match(master):
            wrong.append(f"{name} is {master}, not a scan flop")
        if location is None or master not in sizes:
            wrong.append(f"{name} is not placed or has no LEF size")
    report.item(bool(clusters) and not wrong, "spare_flops",
                f"{len(clusters)} clusters, {len(flops)} spare flops, one for each of {', '.join(domains)} "
                f"wanted in each" + faults_text(wrong))

    # TIES AND OPEN OUTPUT
    faults = []
    for name, (number, _) in sorted(flops.items()):
        tie_net = SPARE_TIE_NET.format(number)
        for pin in TIED:
            net = netlist.pin_net.get((name, pin))
            if net != tie_net:
                faults.append(f"{name} {pin} on {net or 'no net'}, not {tie_net}")
        net = netlist.pin_net.get((name, "QN"))
        if net and len(design.nets[net]) > 1:
            faults.append(f"{name} QN drives {len(design.nets[net]) - 1} pins on {net}")
    report.item(bool(flops) and not faults, "spare_flop_ties",
                "D, SI and SE on the cluster's tie net, QN open" + faults_text(faults))

    # CLOCK BRANCHES
    # Each clock pin is traced back through buffers and inverters. It must reach its own domain's root with an even
    # count of inverters; any other cell on the way (a clock gate, a mux), the other domain's root or a port fails.
    faults, depths = [], {domain: [] for domain in domains}
    for name, (number, domain) in sorted(flops.items()):
        (end, what), passed, inversions = netlist.trace(name, "CLK", roots)
        if end == "root" and what == domain and inversions % 2 == 0:
            depths[domain].append(len(passed))
        elif end == "root" and what == domain:
            faults.append(f"{name} CLK reaches the {domain} root through {inversions} inverters")
        elif end == "root":
            faults.append(f"{name} CLK is on the {what} branch, not {domain}")
        elif end == "cell":
            faults.append(f"{name} CLK hangs behind {what}, after {len(passed)} buffers")
        elif end == "port":
            faults.append(f"{name} CLK reaches port {what} without the {domain} root")
        else:
            faults.append(f"{name} CLK is {end} ({what})")
    reached = ", ".join(f"{len(depths[domain])} on {domain} (at most {max(depths[domain], default=0)} cells between)"
                        for domain in domains)
    faults += [f"root {pin} is not in the layout" for pin in missing]
    report.item(bool(flops) and not faults, "spare_flop_clocks",
                f"{reached}; roots and their copies " + ", ".join(f"{domain} {inst}/{pin}"
                                                                   for (inst, pin), domain in roots.items())
                + faults_text(faults))

    # REACH
    # Every register of the named logic has a spare flop of each domain within the reach.
    if args.near:
        points = {domain: [centre(design, sizes, name) for name, (_, flop_domain) in flops.items()
                           if flop_domain == domain and design.components[name][1]] for domain in domains}
        registers = [name for name, (master, location) in design.components.items()
                     if location and REGISTER.match(master) and not SPARE_NAME.match(name)
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.near)]
        worst = {domain: (0.0, "") for domain in domains}
        far = []
        for name in sorted(registers):
            x, y = centre(design, sizes, name)
            for domain in domains:
                distance = min((abs(x - px) + abs(y - py) for px, py in points[domain]), default=float("inf"))
                if distance > worst[domain][0]:
                    worst[domain] = (distance, name)
                if distance > args.reach:
                    far.append(f"{name} {distance:.1f} um from a {domain} flop")
        by_pattern = ", ".join(f"{sum(fnmatch.fnmatchcase(name, pattern) for name in registers)} {pattern}"
                               for pattern in args.near)
        report.item(bool(registers) and not far, "spare_flop_reach",
                    f"{len(registers)} registers ({by_pattern}); nearest flop at most "
                    + ", ".join(f"{worst[domain][0]:.1f} um for {domain} ({worst[domain][1]})" for domain in domains)
                    + f"; at most {args.reach:g} um, x plus y between centres"
                    + (f"; {len(far)} too far: {'; '.join(far[:4])}" if far else ""))

    print(f"spare flops of {args.level}: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
