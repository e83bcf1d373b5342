#!/usr/bin/env python3

import argparse
import os
import shlex
import sys
from decimal import Decimal, InvalidOperation

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}
LEF_SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}


class Unparsed(Exception):
    pass


# SHAPES
# One word each: LAYER[/OPTION=VALUE...]:x1,y1,x2,y2 for a rectangle (lower left corner first),
# LAYER:polygon:x,y,... for a polygon and via:NAME[/MASK=n]:x,y for a via.
def rect_word(layer, x1, y1, x2, y2):
    return f"{layer}:{min(x1, x2)},{min(y1, y2)},{max(x1, x2)},{max(y1, y2)}"


def polygon_word(layer, points):
    return f"{layer}:polygon:" + ",".join(f"{x},{y}" for x, y in points)


def via_word(name, x, y):
    return f"via:{name}:{x},{y}"


def shape_layer(word):
    fields = word.split(":")
    if fields[0] == "via":
        return "via " + fields[1]
    return fields[0].split("/")[0]


def shape_is_valid(word):
    fields = word.split(":")
    try:
        if fields[0] == "via":
            return len(fields) == 3 and len([int(v) for v in fields[2].split(",")]) == 2
        if len(fields) == 2:
            return len([int(v) for v in fields[1].split(",")]) == 4
        if len(fields) == 3 and fields[1] == "polygon":
            values = [int(v) for v in fields[2].split(",")]
            return len(values) >= 6 and len(values) % 2 == 0
    except ValueError:
        return False
    return False


# DEF
class Tokens:
    """Words of one DEF statement with their line numbers."""

    def __init__(self, path, words):
        self.path = path
        self.words = words
        self.index = 0

    def fail(self, why):
        word, line = self.words[min(self.index, len(self.words) - 1)]
        raise Unparsed(f"{self.path}:{line}: unparsed pin line ({why}) at '{word}'")

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self, allowed=None, what="word"):
        if self.index >= len(self.words):
            self.fail(f"{what} expected")
        word = self.words[self.index][0]
        if allowed is not None and word not in allowed:
            self.fail(f"{what} expected")
        self.index += 1
        return word

    def integer(self, what="integer"):
        word = self.take(what=what)
        try:
            return int(word)
        except ValueError:
            self.index -= 1
            self.fail(f"{what} expected")

    def point(self):
        self.take({"("}, "'('")
        x = self.integer("x")
        y = self.integer("y")
        self.take({")"}, "')'")
        return x, y


def layer_options(tokens, allowed):
    options = []
    while tokens.peek() in allowed:
        key = tokens.take()
        options.append(f"{key}={tokens.integer(key)}")
    return options


def parse_def_pin(tokens):
    tokens.take({"-"}, "'-'")
    name = tokens.take(what="pin name")
    pin = {"direction": "-", "use": "-", "special": False, "net": name, "ports": []}
    port = None

    def current_port():
        nonlocal port
        if port is None:
            port = {"place": None, "shapes": []}
            pin["ports"].append(port)
        return port

    while tokens.peek() != ";":
        tokens.take({"+"}, "'+' or ';'")
        keyword = tokens.take(what="pin keyword")
        if keyword == "NET":
            pin["net"] = tokens.take(what="net name")
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens.take(DIRECTIONS, "direction")
        elif keyword == "USE":
            pin["use"] = tokens.take(USES, "use")
        elif keyword == "PORT":
            port = None
            current_port()
        elif keyword == "LAYER":
            layer = tokens.take(what="layer")
            options = layer_options(tokens, {"MASK", "SPACING", "DESIGNRULEWIDTH"})
            (x1, y1), (x2, y2) = tokens.point(), tokens.point()
            current_port()["shapes"].append(rect_word("/".join([layer] + options), x1, y1, x2, y2))
        elif keyword == "POLYGON":
            layer = tokens.take(what="layer")
            options = layer_options(tokens, {"MASK", "SPACING", "DESIGNRULEWIDTH"})
            points = []
            while tokens.peek() == "(":
                points.append(tokens.point())
            if len(points) < 3:
                tokens.fail("three points or more expected")
            current_port()["shapes"].append(polygon_word("/".join([layer] + options), points))
        elif keyword == "VIA":
            via = tokens.take(what="via name")
            options = layer_options(tokens, {"MASK"})
            x, y = tokens.point()
            current_port()["shapes"].append(via_word("/".join([via] + options), x, y))
        elif keyword in STATUSES:
            if current_port()["place"] is not None:
                tokens.fail("second location in one port")
            x, y = tokens.point()
            orient = tokens.take(ORIENTS, "orientation")
            current_port()["place"] = f"{keyword}:{x},{y}:{orient}"
        else:
            tokens.index -= 1
            tokens.fail("unknown pin keyword")
    tokens.take({";"}, "';'")
    if tokens.peek() is not None:
        tokens.fail("words after ';'")

    if not pin["ports"]:
        tokens.fail(f"pin {name} is not placed: no shapes and no location")
    for port in pin["ports"]:
        if port["place"] is None:
            tokens.fail(f"pin {name} has a port with no PLACED, FIXED or COVER location")
        if not port["shapes"]:
            tokens.fail(f"pin {name} has a port with no shapes")
    return name, pin


def read_def(path):
    """Units, design, outline and pins of a DEF; stops after the PINS section once the header was read."""
    if not os.path.isfile(path):
        raise Unparsed(f"{path}: missing")
    layout = {"units": None, "design": None, "diearea": None, "pins": None}
    pending = None
    pins_declared = None
    statement = None
    in_pins = False
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        raise Unparsed(f"{path}:{statement[0][1]}: unparsed pin line (no ';' before END PINS)")
                    in_pins = False
                    if layout["units"] is not None and layout["diearea"] is not None:
                        break
                    continue
                for word in words:
                    if statement is None:
                        statement = []
                    statement.append((word, number))
                    if word == ";":
                        name, pin = parse_def_pin(Tokens(path, statement))
                        if name in layout["pins"]:
                            raise Unparsed(f"{path}:{statement[0][1]}: pin {name} twice")
                        layout["pins"][name] = pin
                        statement = None
                continue
            if pending is not None:
                pending[1].extend(words)
                words = pending[1]
                number = pending[0]
                if ";" not in words:
                    continue
                pending = None
            if not words:
                continue
            if words[0] == "DIEAREA":
                if ";" not in words:
                    pending = (number, words)
                    continue
                if layout["diearea"] is not None:
                    raise Unparsed(f"{path}:{number}: second DIEAREA")
                layout["diearea"] = parse_diearea(path, number, words)
            elif words[0] == "UNITS" and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) != 5 or words[4] != ";" or not words[3].isdigit():
                    raise Unparsed(f"{path}:{number}: unparsed UNITS line")
                layout["units"] = words[3]
            elif words[0] == "DESIGN" and len(words) == 3 and words[2] == ";":
                layout["design"] = words[1]
            elif words[0] == "PINS":
                if layout["pins"] is not None:
                    raise Unparsed(f"{path}:{number}: second PINS section")
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise Unparsed(f"{path}:{number}: unparsed PINS line")
                pins_declared = int(words[1])
                layout["pins"] = {}
                in_pins = True
    if in_pins:
        raise Unparsed(f"{path}: PINS section without END PINS")
    if pending is not None:
        raise Unparsed(f"{path}:{pending[0]}: DIEAREA without ';'")
    if layout["units"] is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    if layout["design"] is None:
        raise Unparsed(f"{path}: no DESIGN")
    if layout["diearea"] is None:
        raise Unparsed(f"{path}: no DIEAREA")
    if layout["pins"] is None:
        raise Unparsed(f"{path}: no PINS section")
    if len(layout["pins"]) != pins_declared:
        raise Unparsed(f"{path}: PINS {pins_declared} declared, {len(layout['pins'])} read")
    if not layout["pins"]:
        raise Unparsed(f"{path}: PINS section is empty")
    return layout


def parse_diearea(path, number, words):
    tokens = Tokens(path, [(word, number) for word in words[1:]])
    points = []
    try:
        while tokens.peek() == "(":
            points.append(tokens.point())
        tokens.take({";"}, "';'")
    except Unparsed:
        raise Unparsed(f"{path}:{number}: unparsed DIEAREA line")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    elif len(points) < 4:
        raise Unparsed(f"{path}:{number}: unparsed DIEAREA line")
    return points


# LEF
def lef_words(path):
    if not os.path.isfile(path):
        raise Unparsed(f"{path}: missing")
    words = []
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                if word.endswith(";") and word != ";":
                    words.append((word[:-1], number))
                    word = ";"
                words.append((word, number))
    return words


class LefTokens(Tokens):
    def fail(self, why):
        word, line = self.words[min(self.index, len(self.words) - 1)]
        raise Unparsed(f"{self.path}:{line}: unparsed LEF line ({why}) at '{word}'")

    def skip_statement(self):
        while self.take(what="';'") != ";":
            pass

    def end(self):
        self.take({";"}, "';'")

    def microns(self, units, what="coordinate"):
        word = self.take(what=what)
        try:
            value = Decimal(word) * units
        except InvalidOperation:
            self.index -= 1
            self.fail(f"{what} expected")
        if value != value.to_integral_value():
            self.index -= 1
            self.fail(f"{what} is not on the {units} per micron grid")
        return int(value)


def parse_lef_geometry(tokens, keyword, layer, units, shapes):
    """One RECT, POLYGON or VIA statement of a PORT or OBS, appended to shapes as words."""
    if keyword == "RECT":
        options = layer_options(tokens, {"MASK"})
        values = [tokens.microns(units) for _ in range(4)]
        tokens.end()
        if layer is None:
            tokens.fail("RECT before LAYER")
        shapes.append(rect_word("/".join([layer] + options), *values))
    elif keyword == "POLYGON":
        options = layer_options(tokens, {"MASK"})
        values = []
        while tokens.peek() != ";":
            values.append(tokens.microns(units))
        tokens.end()
        if layer is None or len(values) < 6 or len(values) % 2:
            tokens.fail("polygon needs a layer and three points or more")
        shapes.append(polygon_word("/".join([layer] + options), list(zip(values[::2], values[1::2]))))
    elif keyword == "VIA":
        options = layer_options(tokens, {"MASK"})
        x, y = tokens.microns(units), tokens.microns(units)
        via = tokens.take(what="via name")
        tokens.end()
        shapes.append(via_word("/".join([via] + options), x, y))
    else:
        tokens.index -= 1
        tokens.fail("RECT, POLYGON, VIA, LAYER or END expected")


def parse_lef_layer(tokens, units):
    layer = tokens.take(what="layer")
    options = []
    while tokens.peek() != ";":
        key = tokens.take(what="layer option")
        if key == "EXCEPTPGNET":
            options.append(key)
        elif key in ("SPACING", "DESIGNRULEWIDTH"):
            options.append(f"{key}={tokens.microns(units, key)}")
        else:
            tokens.index -= 1
            tokens.fail("unknown LAYER option")
    tokens.end()
    return "/".join([layer] + options)


def read_lef(path, macro_name, units):
    """The one MACRO of a block abstract: class, origin, foreign, size, pins and a summary of OBS."""
    tokens = LefTokens(path, lef_words(path))
    units = Decimal(units)
    lef = {"units": "-", "macro": None, "class": "-", "origin": "0 0", "foreign": "-", "size": None,
           "pins": {}, "obs": {}}
    while tokens.peek() is not None:
        keyword = tokens.take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.skip_statement()
        elif keyword == "UNITS":
            while tokens.peek() != "END":
                key = tokens.take(what="units statement")
                if key == "DATABASE":
                    tokens.take({"MICRONS"}, "MICRONS")
                    lef["units"] = str(tokens.integer("database units"))
                    tokens.end()
                else:
                    tokens.skip_statement()
            tokens.take({"END"})
            tokens.take({"UNITS"}, "END UNITS")
        elif keyword == "MACRO":
            name = tokens.take(what="macro name")
            if lef["macro"] is not None:
                tokens.fail("second MACRO")
            lef["macro"] = name
            parse_lef_macro(tokens, name, units, lef)
        elif keyword == "END":
            tokens.take({"LIBRARY"}, "END LIBRARY")
            if tokens.peek() is not None:
                tokens.fail("words after END LIBRARY")
        else:
            tokens.index -= 1
            tokens.fail("unknown LEF statement")
    if lef["macro"] is None:
        raise Unparsed(f"{path}: no MACRO")
    if lef["macro"] != macro_name:
        raise Unparsed(f"{path}: MACRO {lef['macro']}, expected {macro_name}")
    if lef["size"] is None:
        raise Unparsed(f"{path}: MACRO {macro_name} has no SIZE")
    if not lef["pins"]:
        raise Unparsed(f"{path}: MACRO {macro_name} has no PIN")
    return lef


def parse_lef_macro(tokens, name, units, lef):
    while True:
        keyword = tokens.take(what="macro statement")
        if keyword == "CLASS":
            words = []
            while tokens.peek() != ";":
                words.append(tokens.take())
            tokens.end()
            lef["class"] = "_".join(words)
        elif keyword == "ORIGIN":
            lef["origin"] = f"{tokens.microns(units)} {tokens.microns(units)}"
            tokens.end()
        elif keyword == "FOREIGN":
            words = [tokens.take(what="cell name")]
            if tokens.peek() != ";":
                words += [str(tokens.microns(units)), str(tokens.microns(units))]
            if tokens.peek() != ";":
                words.append(tokens.take(ORIENTS, "orientation"))
            tokens.end()
            lef["foreign"] = " ".join(words)
        elif keyword == "SIZE":
            width = tokens.microns(units, "width")
            tokens.take({"BY"}, "BY")
            height = tokens.microns(units, "height")
            tokens.end()
            lef["size"] = f"{width} {height}"
        elif keyword in ("SYMMETRY", "SITE"):
            tokens.skip_statement()
        elif keyword == "PIN":
            pin_name = tokens.take(what="pin name")
            if pin_name in lef["pins"]:
                tokens.fail(f"pin {pin_name} twice")
            lef["pins"][pin_name] = parse_lef_pin(tokens, pin_name, units)
        elif keyword == "OBS":
            parse_lef_obs(tokens, units, lef["obs"])
        elif keyword == "END":
            tokens.take({name}, f"END {name}")
            return
        else:
            tokens.index -= 1
            tokens.fail("unknown MACRO statement")


def parse_lef_pin(tokens, name, units):
    pin = {"direction": "-", "use": "-", "shape": "-", "ports": []}
    while True:
        keyword = tokens.take(what="pin statement")
        if keyword == "DIRECTION":
            pin["direction"] = tokens.take({"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}, "direction")
            if tokens.peek() == "TRISTATE":
                pin["direction"] += "_" + tokens.take()
            tokens.end()
        elif keyword == "USE":
            pin["use"] = tokens.take(USES, "use")
            tokens.end()
        elif keyword == "SHAPE":
            pin["shape"] = tokens.take(LEF_SHAPES, "shape")
            tokens.end()
        elif keyword == "PORT":
            port = {"class": "-", "shapes": []}
            layer = None
            while True:
                statement = tokens.take(what="port statement")
                if statement == "END":
                    break
                if statement == "CLASS":
                    port["class"] = tokens.take({"NONE", "CORE", "BUMP"}, "port class")
                    tokens.end()
                elif statement == "LAYER":
                    layer = parse_lef_layer(tokens, units)
                else:
                    parse_lef_geometry(tokens, statement, layer, units, port["shapes"])
            if not port["shapes"]:
                tokens.fail(f"pin {name} has a port with no shapes")
            pin["ports"].append(port)
        elif keyword == "END":
            tokens.take({name}, f"END {name}")
            if not pin["ports"]:
                tokens.fail(f"pin {name} has no PORT")
            return pin
        else:
            tokens.index -= 1
            tokens.fail("unknown PIN statement")


def parse_lef_obs(tokens, units, obs):
    """Each layer's obstructions, kept as their bounding box."""
    layer = None
    while True:
        statement = tokens.take(what="obstruction statement")
        if statement == "END":
            return
        if statement == "LAYER":
            layer = parse_lef_layer(tokens, units).split("/")[0]
            continue
        shapes = []
        parse_lef_geometry(tokens, statement, layer, units, shapes)
        fields = shapes[0].split(":")
        if fields[0] == "via":
            tokens.fail("via in OBS")
        values = [int(v) for v in fields[-1].split(",")]
        xs, ys = values[::2], values[1::2]
        box = [min(xs), min(ys), max(xs), max(ys)]
        if layer in obs:
            old = obs[layer]
            box = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
        obs[layer] = box


# REFERENCE TEXT
def def_lines(layout):
    lines = [f"units {layout['units']}", f"design {layout['design']}",
             "diearea " + " ".join(f"{x},{y}" for x, y in layout["diearea"])]
    for name in sorted(layout["pins"]):
        pin = layout["pins"][name]
        words = ["pin", name, pin["direction"], pin["use"]]
        if pin["special"]:
            words.append("SPECIAL")
        if pin["net"] != name:
            words.append(f"NET={pin['net']}")
        for port in sorted(layout["pins"][name]["ports"], key=port_key):
            words += ["port", port["place"]] + sorted(port["shapes"])
        lines.append(" ".join(words))
    return lines


def lef_lines(lef):
    lines = [f"lef units {lef['units']}", f"lef macro {lef['macro']}", f"lef class {lef['class']}",
             f"lef origin {lef['origin']}", f"lef foreign {lef['foreign']}", f"lef size {lef['size']}"]
    for name in sorted(lef["pins"]):
        pin = lef["pins"][name]
        words = ["lefpin", name, pin["direction"], pin["use"]]
        if pin["shape"] != "-":
            words.append(f"SHAPE={pin['shape']}")
        for port in sorted(pin["ports"], key=lambda port: (port["class"], sorted(port["shapes"]))):
            words.append("port")
            if port["class"] != "-":
                words.append(f"CLASS={port['class']}")
            words += sorted(port["shapes"])
        lines.append(" ".join(words))
    for layer in sorted(lef["obs"]):
        lines.append(f"lefobs {layer} " + ",".join(str(v) for v in lef["obs"][layer]))
    return lines


def port_key(port):
    return (port["place"], sorted(port["shapes"]))


def read_reference(path):
    """A reference file (or the lines written from a layout) back into the records that are compared."""
    if not os.path.isfile(path):
        raise Unparsed(f"{path}: missing")
    with open(path) as file:
        return parse_reference(path, file.read().splitlines())


def parse_reference(path, lines):
    record = {"units": None, "design": None, "diearea": None, "pins": {}, "lef": {}, "lefpins": {}, "lefobs": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            kind = words[0]
            if kind in ("units", "design") and len(words) == 2 and record[kind] is None:
                record[kind] = words[1]
            elif kind == "diearea" and len(words) >= 3 and record["diearea"] is None:
                record["diearea"] = [tuple(int(v) for v in word.split(",")) for word in words[1:]]
                if any(len(point) != 2 for point in record["diearea"]):
                    raise ValueError
            elif kind == "pin" and len(words) >= 7 and words[1] not in record["pins"]:
                record["pins"][words[1]] = reference_pin(words, place=True)
            elif kind == "lef" and len(words) >= 3 and words[1] not in record["lef"]:
                record["lef"][words[1]] = " ".join(words[2:])
            elif kind == "lefpin" and len(words) >= 6 and words[1] not in record["lefpins"]:
                record["lefpins"][words[1]] = reference_pin(words, place=False)
            elif kind == "lefobs" and len(words) == 3 and words[1] not in record["lefobs"]:
                values = [int(v) for v in words[2].split(",")]
                if len(values) != 4:
                    raise ValueError
                record["lefobs"][words[1]] = values
            else:
                raise ValueError
        except ValueError:
            raise Unparsed(f"{path}:{number}: unparsed reference line: {line.strip()}")
    for kind in ("units", "design", "diearea"):
        if record[kind] is None:
            raise Unparsed(f"{path}: no {kind} line")
    if not record["pins"]:
        raise Unparsed(f"{path}: no pin lines")
    if record["lef"] and not record["lefpins"]:
        raise Unparsed(f"{path}: LEF lines without lefpin lines")
    return record


def reference_pin(words, place):
    """pin NAME DIRECTION USE [SPECIAL] [NET=] port PLACE SHAPE... or lefpin NAME DIRECTION USE [SHAPE=] port ..."""
    pin = {"direction": words[2], "use": words[3], "attributes": [], "ports": []}
    index = 4
    while index < len(words) and words[index] != "port":
        pin["attributes"].append(words[index])
        index += 1
    while index < len(words):
        if words[index] != "port":
            raise ValueError
        index += 1
        port = {"place": None, "class": None, "shapes": []}
        if place:
            status, point, orient = words[index].split(":")
            x, y = (int(v) for v in point.split(","))
            if status not in STATUSES or orient not in ORIENTS:
                raise ValueError
            port["place"] = (status, x, y, orient)
            index += 1
        elif index < len(words) and words[index].startswith("CLASS="):
            port["class"] = words[index]
            index += 1
        while index < len(words) and words[index] != "port":
            if not shape_is_valid(words[index]):
                raise ValueError
            port["shapes"].append(words[index])
            index += 1
        if not port["shapes"]:
            raise ValueError
        pin["ports"].append(port)
    if not pin["ports"]:
        raise ValueError
    return pin


# COMPARISON
def shapes_text(shapes):
    return " ".join(shapes) if len(shapes) <= 2 else f"{len(shapes)} shapes"


def compare_ports(label, reference, current, fails):
    if len(reference["ports"]) != len(current["ports"]):
        fails.append(f"{label} port count {len(current['ports'])}, reference {len(reference['ports'])}")
        return
    several = len(reference["ports"]) > 1
    for index, (old, new) in enumerate(zip(reference["ports"], current["ports"]), 1):
        name = f"{label} port {index}" if several else label
        if old["place"] is not None:
            old_status, old_x, old_y, old_orient = old["place"]
            new_status, new_x, new_y, new_orient = new["place"]
            if (old_x, old_y) != (new_x, new_y):
                fails.append(f"{name} moved from ({old_x}, {old_y}) to ({new_x}, {new_y})")
            if old_orient != new_orient:
                fails.append(f"{name} orientation {new_orient}, reference {old_orient}")
            if old_status != new_status:
                fails.append(f"{name} is {new_status}, reference {old_status}")
        if old["class"] != new["class"]:
            fails.append(f"{name} port class {new['class'] or 'none'}, reference {old['class'] or 'none'}")
        old_layers = sorted({shape_layer(s) for s in old["shapes"]})
        new_layers = sorted({shape_layer(s) for s in new["shapes"]})
        if old_layers != new_layers:
            fails.append(f"{name} on other layer: {' '.join(new_layers)}, reference {' '.join(old_layers)}")
        elif sorted(old["shapes"]) != sorted(new["shapes"]):
            fails.append(f"{name} other shape: {shapes_text(sorted(new['shapes']))}, "
                         f"reference {shapes_text(sorted(old['shapes']))}")


def compare_pins(what, reference, current, fails):
    for name in sorted(set(reference) - set(current)):
        fails.append(f"{what} {name} missing")
    for name in sorted(set(current) - set(reference)):
        fails.append(f"{what} {name} added")
    for name in sorted(set(reference) & set(current)):
        old, new = reference[name], current[name]
        label = f"{what} {name}"
        if old["direction"] != new["direction"]:
            fails.append(f"{label} direction changed: {new['direction']}, reference {old['direction']}")
        if old["use"] != new["use"]:
            fails.append(f"{label} use changed: {new['use']}, reference {old['use']}")
        if old["attributes"] != new["attributes"]:
            fails.append(f"{label} attributes {' '.join(new['attributes']) or 'none'}, "
                         f"reference {' '.join(old['attributes']) or 'none'}")
        compare_ports(label, old, new, fails)


def point_text(points):
    return " ".join(f"({x}, {y})" for x, y in points)


def compare(reference, current):
    fails = []
    if reference["units"] != current["units"]:
        return [f"DEF units {current['units']} per micron, reference {reference['units']}: coordinates not compared"]
    if reference["design"] != current["design"]:
        fails.append(f"DESIGN {current['design']}, reference {reference['design']}")
    if reference["diearea"] != current["diearea"]:
        fails.append(f"outline differs: DIEAREA {point_text(current['diearea'])}, "
                     f"reference {point_text(reference['diearea'])}")
    compare_pins("pin", reference["pins"], current["pins"], fails)

    if reference["lef"]:
        old, new = reference["lef"], current["lef"]
        for key in sorted(set(old) | set(new)):
            if old.get(key) != new.get(key):
                what = "size differs" if key == "size" else f"{key} differs"
                fails.append(f"LEF {what}: {new.get(key, 'none')}, reference {old.get(key, 'none')}")
        compare_pins("LEF pin", reference["lefpins"], current["lefpins"], fails)
        for layer in sorted(set(reference["lefobs"]) | set(current["lefobs"])):
            old_box, new_box = reference["lefobs"].get(layer), current["lefobs"].get(layer)
            if old_box != new_box:
                fails.append(f"LEF obstruction on {layer} differs: {box_text(new_box)}, reference {box_text(old_box)}")
    return fails


def box_text(box):
    return "none" if box is None else ",".join(str(v) for v in box)


# MAIN
def layout_lines(args):
    layout = read_def(args.def_file)
    if layout["design"] != args.level:
        raise Unparsed(f"{args.def_file}: DESIGN {layout['design']}, expected {args.level}")
    lines = def_lines(layout)
    if args.lef:
        lines += lef_lines(read_lef(args.lef, args.level, layout["units"]))
    return lines


def write_reference(args):
    lines = layout_lines(args)
    command = ["python3", "checks/footprint.py"] + sys.argv[1:]
    header = [
        f"# Footprint of {args.level}, written from release {args.release}'s routed layouts by checks/footprint.py",
        f"# (run {args.run}): the routed DEF" + (" and the LEF abstract." if args.lef else "."),
        "# Command: " + " ".join(shlex.quote(word) for word in command),
        "# Coordinates in database units at the DEF's units per micron. A pin's shapes are relative to its",
        "# port's location. LEF figures are converted from microns to those units, and OBS is kept as each",
        "# layer's bounding box.",
    ]
    parse_reference(args.reference, lines)
    os.makedirs(os.path.dirname(os.path.abspath(args.reference)), exist_ok=True)
    with open(args.reference, "w") as file:
        file.write("\n".join(header + lines) + "\n")
    record = parse_reference(args.reference, lines)
    print(f"footprint of {args.level}: wrote {args.reference} ({len(record['pins'])} pins, "
          f"{len(record['lefpins'])} LEF pins, units {record['units']})")


def check(args):
    reference = read_reference(args.reference)
    if reference["lef"] and not args.lef:
        raise Unparsed(f"{args.reference} holds the LEF abstract's pins, and no --lef was given")
    if args.lef and not reference["lef"]:
        raise Unparsed(f"{args.reference} holds no LEF lines, and --lef was given")
    current = parse_reference(args.def_file, layout_lines(args))
    fails = compare(reference, current)
    for line in fails:
        print(f"FAIL {args.level}: {line}")
    if fails:
        count = f"{len(fails)} difference" + ("" if len(fails) == 1 else "s")
        print(f"footprint of {args.level}: FAIL ({count} from {args.reference})")
        return 1
    print(f"footprint of {args.level}: PASS ({len(current['pins'])} pins, {len(current['lefpins'])} LEF pins, "
          f"units {current['units']}, equal to {args.reference})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a level against a reference footprint.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--write-reference", action="store_true")
    parser.add_argument("--release", help="release of the layouts, for the reference's header")
    parser.add_argument("--run", help="run of the layouts, for the reference's header")
    args = parser.parse_args()
    if args.write_reference and not (args.release and args.run):
        parser.error("--write-reference needs --release and --run")
    try:
        if args.write_reference:
            write_reference(args)
            return 0
        return check(args)
    except Unparsed as error:
        print(f"FAIL {args.level}: {error}")
        print(f"footprint of {args.level}: FAIL (not compared)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
