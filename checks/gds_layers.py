#!/usr/bin/env python3

import argparse
import json
import re
import sys
import time
import xml.etree.ElementTree
from collections import Counter

import klayout.db as db

from figures import simple_table

TILE_UM = 20.0


# LAYER NAMES
def read_layer_names(path):
    """(layer, datatype) -> name, from a KLayout layer properties file."""
    names = {}
    for properties in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source", ""))
        # The kit's names repeat the number first, as in "19   / 0     M1 drawing"
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", properties.findtext("name", "")).strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def frozen_keys(frozen, names):
    """LEF layer name -> the GDS layers and datatypes that the properties give it (M5 takes 'M5 pin' too)."""
    keys = {}
    for layer in frozen:
        keys[layer] = sorted(key for key, name in names.items() if name.split()[0].upper() == layer.upper())
    return keys


# HIERARCHY
# A layer of the flattened top is the same in both files when every cell below the top that both hold has the same
# shapes on it, and the instances that differ place only cells with nothing on it. Such layers skip the XOR.
def hierarchy(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())}


# An instance is its cell's name and the text of its placement and array, without the cell index of its file
def instance_counts(names, cell):
    counts = Counter()
    for instance in cell.each_inst():
        placement = instance.cell_inst.to_s()
        counts[(names[instance.cell_index], placement[placement.find(" "):])] += 1
    return counts


def own_shapes(cell, layer):
    if layer is None:
        return Counter()
    return Counter(shape.to_s() for shape in cell.shapes(layer).each())


class Comparison:
    def __init__(self, layout_a, top_a, layout_b, top_b):
        self.layouts = (layout_a, layout_b)
        self.tops = (top_a, top_b)
        self.cells = (hierarchy(layout_a, top_a), hierarchy(layout_b, top_b))
        self.common = sorted(set(self.cells[0]) & set(self.cells[1]))

        # Cells placed differently in each common cell, by file
        names_a = {cell.cell_index(): cell.name for cell in layout_a.each_cell()}
        names_b = {cell.cell_index(): cell.name for cell in layout_b.each_cell()}
        self.moved = {}
        for name in self.common:
            counts_a = instance_counts(names_a, self.cells[0][name])
            counts_b = instance_counts(names_b, self.cells[1][name])
            only_a = {key[0] for key in counts_a - counts_b}
            only_b = {key[0] for key in counts_b - counts_a}
            if only_a or only_b:
                self.moved[name] = (only_a, only_b)

    def layer_index(self, side, key):
        return self.layouts[side].find_layer(key[0], key[1])

    def has_shapes(self, side, name, key):
        layer = self.layer_index(side, key)
        return layer is not None and not self.cells[side][name].bbox_per_layer(layer).empty()

    def differs(self, key):
        """Names of the common cells whose own shapes or placed cells differ on the layer."""
        layers = (self.layer_index(0, key), self.layer_index(1, key))
        found = []
        for name in self.common:
            cell_a, cell_b = self.cells[0][name], self.cells[1][name]
            moved_a, moved_b = self.moved.get(name, (set(), set()))
            if any(self.has_shapes(0, child, key) for child in moved_a) or \
                    any(self.has_shapes(1, child, key) for child in moved_b):
                found.append(name)
                continue
            size_a = cell_a.shapes(layers[0]).size() if layers[0] is not None else 0
            size_b = cell_b.shapes(layers[1]).size() if layers[1] is not None else 0
            if size_a != size_b or (size_a and own_shapes(cell_a, layers[0]) != own_shapes(cell_b, layers[1])):
                found.append(name)
        return found


# XOR
def flat_xor(comparison, key, threads):
    """Merged XOR of the flattened top on one layer, tile by tile."""
    result = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = comparison.layouts[0].dbu
    for side, name in ((0, "a"), (1, "b")):
        layer = comparison.layer_index(side, key)
        processor.input(name, comparison.tops[side].begin_shapes_rec(layer) if layer is not None else db.Region())
    processor.output("x", result)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute("layer XOR")
    result.merge()
    return result


def own_xor(comparison, key):
    regions = []
    for side in (0, 1):
        layer = comparison.layer_index(side, key)
        regions.append(db.Region(comparison.tops[side].shapes(layer)) if layer is not None else db.Region())
    result = regions[0] ^ regions[1]
    result.merge()
    return result


# Texts carry no area, so the XOR leaves them out: they are compared as strings at their flattened places.
def flat_texts(comparison, side, key, flat):
    layer = comparison.layer_index(side, key)
    texts = Counter()
    if layer is None:
        return texts
    top = comparison.tops[side]
    if not flat:
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            texts[shape.text.to_s()] += 1
        return texts
    iterator = top.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        texts[iterator.shape().text.transformed(iterator.trans()).to_s()] += 1
        iterator.next()
    return texts


def texts_differing(comparison, key, flat):
    texts_a = flat_texts(comparison, 0, key, flat)
    texts_b = flat_texts(comparison, 1, key, flat)
    return sum(((texts_a - texts_b) + (texts_b - texts_a)).values())


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell, the same in both")
    parser.add_argument("--layers", required=True, help="KLayout layer properties file of the kit")
    parser.add_argument("--frozen", help="comma-separated LEF layers that must be unchanged")
    parser.add_argument("--full", action="store_true", help="XOR every layer, also those the hierarchy shows unchanged")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst")
    parser.add_argument("--json")
    args = parser.parse_args()
    start = time.time()

    problems = []
    try:
        names = read_layer_names(args.layers)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        sys.exit(f"FAIL {args.top}: layer properties {args.layers} could not be read: {error}")
    if not names:
        sys.exit(f"FAIL {args.top}: layer properties {args.layers} name no layer")

    frozen = {}
    if args.frozen is not None:
        frozen = frozen_keys([layer.strip() for layer in args.frozen.split(",") if layer.strip()], names)
        if not frozen:
            sys.exit(f"FAIL {args.top}: --frozen names no layer")
        for layer, keys in frozen.items():
            if not keys:
                sys.exit(f"FAIL {args.top}: frozen layer {layer} is not in {args.layers}")

    layouts = []
    for path in (args.before, args.after):
        try:
            layouts.append(read_layout(path))
        except RuntimeError as error:
            sys.exit(f"FAIL {args.top}: {path} could not be read: {error}")
    tops = [layout.cell(args.top) for layout in layouts]
    for path, top in zip((args.before, args.after), tops):
        if top is None:
            sys.exit(f"FAIL {args.top}: {path} has no cell {args.top}")
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit(f"FAIL {args.top}: database units {layouts[0].dbu} and {layouts[1].dbu} differ")
    dbu = layouts[0].dbu

    comparison = Comparison(layouts[0], tops[0], layouts[1], tops[1])
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # LAYERS
    results = []
    for key in keys:
        differing_cells = comparison.differs(key)
        entry = {
            "name": names.get(key, "not in the layer properties"), "layer": key[0], "datatype": key[1],
            "method": "xor" if differing_cells or args.full else "hierarchy", "cells_differing": differing_cells,
            "shapes_differing": 0, "area_um2": 0.0, "texts_differing": 0,
            "top_shapes_differing": 0, "top_area_um2": 0.0, "top_texts_differing": 0,
        }
        if entry["method"] == "xor":
            flat = flat_xor(comparison, key, args.threads)
            entry["shapes_differing"] = flat.count()
            entry["area_um2"] = round(flat.area() * dbu * dbu, 6)
            entry["texts_differing"] = texts_differing(comparison, key, True)
            own = own_xor(comparison, key)
            entry["top_shapes_differing"] = own.count()
            entry["top_area_um2"] = round(own.area() * dbu * dbu, 6)
            entry["top_texts_differing"] = texts_differing(comparison, key, False)
        entry["changed"] = bool(entry["shapes_differing"] or entry["texts_differing"])
        results.append(entry)

    # FROZEN LAYERS
    for layer, frozen_layer_keys in frozen.items():
        for entry in results:
            if (entry["layer"], entry["datatype"]) in frozen_layer_keys and entry["changed"]:
                problems.append(f"frozen layer {layer} changed on {entry['layer']}/{entry['datatype']} "
                                f"({entry['name']}): {entry['shapes_differing']} shapes, "
                                f"{entry['area_um2']:.4f} um2, {entry['texts_differing']} texts")

    header = ["Layer", "GDS", "Shapes differing", "Area (um2)", "Texts differing",
              f"{args.top} alone: shapes", f"{args.top} alone: area (um2)", "Changed"]
    rows = []
    for entry in results:
        frozen_mark = " (frozen)" if any((entry["layer"], entry["datatype"]) in value for value in frozen.values()) else ""
        rows.append([entry["name"] + frozen_mark, f"{entry['layer']}/{entry['datatype']}",
                     f"{entry['shapes_differing']:,}", f"{entry['area_um2']:.4f}", entry["texts_differing"],
                     f"{entry['top_shapes_differing']:,}", f"{entry['top_area_um2']:.4f}",
                     "yes" if entry["changed"] else "no"])
    changed = [f"{entry['layer']}/{entry['datatype']}" for entry in results if entry["changed"]]
    title = f"Layers of {args.top} changed between releases"
    text = "\n".join([
        title, "=" * len(title), "",
        f"We compare {args.before} with {args.after}, flattened from the top cell {args.top}. A layer's shapes "
        f"differing are the polygons of its merged XOR. The columns for {args.top} alone take the top cell's own "
        f"shapes without its subcells. Layers on which every cell holds the same shapes are left out of the XOR.",
        "", simple_table(header, rows), "",
        f"Changed layers: {', '.join(changed) if changed else 'none'}.",
    ])
    if frozen:
        text += "\n\n" + (f"Frozen layers {', '.join(frozen)}: "
                          + ("unchanged." if not problems else "changed, see " + "; ".join(problems) + "."))
    print(text)

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text + "\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"top": args.top, "before": args.before, "after": args.after, "layers_file": args.layers,
                       "frozen": {layer: [f"{key[0]}/{key[1]}" for key in value] for layer, value in frozen.items()},
                       "layers": results, "changed": changed, "problems": problems,
                       "result": "FAIL" if problems else "PASS", "seconds": round(time.time() - start, 1)},
                      handle, indent=2)
            handle.write("\n")

    for problem in problems:
        print(f"FAIL {args.top}: {problem}")
    print(f"gds layers of {args.top}: {'FAIL' if problems else 'PASS'} ({time.time() - start:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
