#!/usr/bin/env python3

import argparse
import inspect
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")
SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")


class Unusable(Exception):
    pass


def kit_layers(path):
    """Layer names by (layer, datatype), and the GDS layer numbers of the signal metal and vias."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"can't read the kit's layer properties {path}: {error}")
    names = {}
    signal = set()
    for entry in root.iter("properties"):
        name, match = entry.findtext("name"), SOURCE.match(entry.findtext("source") or "")
        if name and match:
            key = (int(match[1]), int(match[2]))
            names.setdefault(key, name)
            if name.split(".")[0] in SIGNAL_LAYERS:
                signal.add(key[0])
    missing = set(SIGNAL_LAYERS) - {name.split(".")[0] for name in names.values()}
    if missing:
        raise Unusable(f"{path} lacks {', '.join(sorted(missing))}")
    return names, signal


def read_gds(db, path):
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unusable(f"can't read {path}: {error}")
    if not layout.top_cells():
        raise Unusable(f"{path} holds no cell")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def used_layers(layout):
    return {layer_key(layout, index) for index in layout.layer_indexes()
            if any(not cell.shapes(index).is_empty() for cell in layout.each_cell())}


class Differences:
    def __init__(self, db, reference, revision):
        self.db = db
        self.layouts = {"a": reference, "b": revision}
        self.removed = defaultdict(int)
        self.added = defaultdict(int)
        self.instances = defaultdict(int)
        self.area = defaultdict(float)
        self.cells = set()
        self.dbu_differs = False
        self.errors = []
        self.cell_layers = {}
        self.cell = None
        self.layer = None

    def guarded(self, handler):
        # klayout passes an event as many arguments as the callable declares, and only warns
        # when one raises, so every handler is wrapped and an error stops the comparison
        arity = len(inspect.signature(handler).parameters)

        def call(first=None, second=None, third=None):
            try:
                handler(*(first, second, third)[:arity])
            except Exception as error:
                self.errors.append(f"{type(error).__name__}: {error}")
        return call

    def layers_of(self, side, cell_index):
        if (side, cell_index) not in self.cell_layers:
            layout = self.layouts[side]
            cell = layout.cell(cell_index)
            self.cell_layers[side, cell_index] = [layer_key(layout, index) for index in layout.layer_indexes()
                                                  if not cell.bbox(index).empty()]
        return self.cell_layers[side, cell_index]

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        counts = self.removed if side == "a" else self.added

        def found(shape, properties):
            counts[self.layer] += 1
            if isinstance(shape, (self.db.Polygon, self.db.Box, self.db.Path)):
                self.area[self.layer] += shape.area() * self.layouts["a"].dbu ** 2
            self.cells.add(self.cell)
        return found

    def instance(self, side):
        def found(array, properties):
            for layer in self.layers_of(side, array.cell_index):
                self.instances[layer] += 1
            self.cells.add(self.cell)
        return found

    def lone_cell(self, side):
        # a placed cell of one file only is counted by its instance in the parent
        def found(cell):
            if cell.is_top():
                for layer in self.layers_of(side, cell.cell_index()):
                    self.instances[layer] += 1
                self.cells.add(cell.name)
        return found

    def dbu(self, dbu_a, dbu_b):
        self.dbu_differs = True

    def run(self):
        diff = self.db.LayoutDiff()
        diff.on_begin_cell = self.guarded(self.begin_cell)
        diff.on_begin_layer = self.guarded(self.begin_layer)
        for kind in SHAPE_KINDS:
            setattr(diff, f"on_{kind}_in_a_only", self.guarded(self.shape("a")))
            setattr(diff, f"on_{kind}_in_b_only", self.guarded(self.shape("b")))
        diff.on_instance_in_a_only = self.guarded(self.instance("a"))
        diff.on_instance_in_b_only = self.guarded(self.instance("b"))
        diff.on_cell_in_a_only = self.guarded(self.lone_cell("a"))
        diff.on_cell_in_b_only = self.guarded(self.lone_cell("b"))
        diff.on_dbu_differs = self.guarded(self.dbu)

        # properties such as the instance names from the DEF are left out, being on no mask
        flags = self.db.LayoutDiff
        identical = diff.compare(self.layouts["a"], self.layouts["b"], flags.Verbose | flags.NoLayerNames
                                 | flags.DontSummarizeMissingLayers | flags.NoProperties)
        if self.errors:
            raise Unusable(f"the comparison stopped: {self.errors[0]}")
        return identical

    def layers(self):
        return sorted(set(self.removed) | set(self.added) | set(self.instances))


def table(differences, names, signal):
    rows = [("layer", "gds", "removed", "added", "instances", "area_um2", "allowed")]
    for key in differences.layers():
        rows.append((names.get(key, "-"), f"{key[0]}/{key[1]}", str(differences.removed[key]),
                     str(differences.added[key]), str(differences.instances[key]),
                     f"{differences.area[key]:.4f}", "yes" if key[0] in signal else "no"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def judge(differences, identical, reference, revision, names, signal):
    differing = differences.layers()
    outside = [f"{names.get(key, '-')} {key[0]}/{key[1]}" for key in differing if key[0] not in signal]
    if differences.dbu_differs:
        return False, f"the database unit is {revision.dbu} um, the reference's {reference.dbu} um"
    if outside:
        return False, f"layers outside Metal1 to Metal5 differ: {', '.join(outside)}"
    if not identical and not differing:
        return False, "the layouts differ, but on no layer"
    if not differing:
        return True, "the layouts are identical"
    if len(differing) == 1:
        return True, "1 layer differs, a signal metal or via"
    return True, f"{len(differing)} layers differ, all of them signal metal or via"


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers whose shapes differ between two "
                                     "layouts, and fails when one outside Metal1 to Metal5 does.")
    parser.add_argument("--reference", required=True, type=Path, help="GDS of the released layout")
    parser.add_argument("--revision", required=True, type=Path, help="GDS of the change")
    parser.add_argument("--report", type=Path, help="file for the table")
    parser.add_argument("--layer-properties", type=Path,
                        help="the kit's KLayout layer properties (default: sg13g2.lyp under $PDK_ROOT)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        properties = args.layer_properties
        if properties is None:
            if not os.environ.get("PDK_ROOT"):
                raise Unusable("PDK_ROOT is not set and no --layer-properties is given")
            properties = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
        names, signal = kit_layers(properties)
        import klayout.db as db
        reference = read_gds(db, args.reference)
        revision = read_gds(db, args.revision)
        read = time.monotonic() - start

        differences = Differences(db, reference, revision)
        identical = differences.run()
        passed, verdict = judge(differences, identical, reference, revision, names, signal)

        cells = sorted(differences.cells)
        lines = [f"reference  {args.reference}  ({reference.cells()} cells)",
                 f"revision   {args.revision}  ({revision.cells()} cells)",
                 f"layers     {len(used_layers(reference) | used_layers(revision))} in either, "
                 f"{len(differences.layers())} differ",
                 f"cells      {len(cells)} differ {' '.join(cells[:8])}{' ...' if len(cells) > 8 else ''}".rstrip(),
                 ""]
        lines += table(differences, names, signal) if differences.layers() else ["no layer differs"]
        lines += ["", f"GDS LAYERS {'PASS' if passed else 'FAIL'}: {verdict}"]
        if args.report:
            args.report.parent.mkdir(parents=True, exist_ok=True)
            args.report.write_text("\n".join(lines) + "\n")
    except Unusable as error:
        print(f"compare_gds_layers: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        print(f"compare_gds_layers: stopped by {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    print("\n".join(lines))
    print(f"read in {read:.1f} s, compared in {time.monotonic() - start - read:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
