#!/usr/bin/env python3
"""Minimum spacing of every metal layer over the whole layout, edges of any length.

Reads a GDS, merges each metal layer's drawn and pin shapes (M1 to M9, numbers from the
platform's KLayout layer map) through the whole hierarchy, and measures every gap between
different shapes and within a shape (notches) against the layer's minimum spacing from the
technology LEF (its SPACING, else the first value of its SPACINGTABLE). Gaps are measured in the
Euclidean metric: facing edges of any length, line ends and corners count. The whole die is
read, not windows of it. Any gap under the minimum is a marker, and any marker fails; so does a
layer without a rule or a layer number, a layout without metal, or a GDS that cannot be read.

usage: flow/check_spacing.py GDS [--report FILE] [--threads N] [--top CELL]
       flow/check_spacing.py --self-test      draws gaps just under and at the minimum on M2
                                              and M5 (facing long edges, facing line ends,
                                              corners) and expects markers at exactly the
                                              ones under it

Run with $PYTHON_EXE, which has the klayout module. FLOW_HOME names the flow (default
/opt/orfs/flow), whose platform gives the technology LEF and the layer map.
"""
import argparse
import os
import re
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as kdb

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
LAYER_MAP = PLATFORM / "KLayout" / "asap7.lyt"
METALS = [f"M{i}" for i in range(1, 10)]
SHOWN = 20


class CheckError(Exception):
    pass


def min_spacing(lef):
    """Minimum spacing in um of each metal layer, from the technology LEF."""
    rules = {}
    layer = None
    table = None
    for line in lef.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer, table = words[1], None
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer, table = None, None
        elif layer in METALS:
            if words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
                rules.setdefault(layer, float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = []
            elif table is not None and words[0] == "WIDTH" and len(words) >= 3 and not table:
                table.append(float(words[2].rstrip(";")))
                rules.setdefault(layer, table[0])
    missing = [m for m in METALS if m not in rules]
    if missing:
        raise CheckError(f"no minimum spacing for {', '.join(missing)} in {lef}")
    return rules


def layer_numbers(lyt):
    """(layer, datatype) of each metal layer's drawn and pin shapes, from the layer map."""
    text = lyt.read_text()
    entries = dict(re.findall(r"'([A-Za-z0-9.]+) : (\d+/\d+)'", text))
    numbers = {}
    for metal in METALS:
        pair = []
        for name in (metal, metal + ".PIN"):
            if name not in entries:
                raise CheckError(f"no layer number for {name} in {lyt}")
            pair.append(tuple(int(v) for v in entries[name].split("/")))
        numbers[metal] = pair
    return numbers


def check(gds, top_name=None, threads=8, report=None):
    """Returns the number of markers; prints them."""
    rules = min_spacing(TECH_LEF)
    numbers = layer_numbers(LAYER_MAP)
    if not Path(gds).is_file():
        raise CheckError(f"no GDS at {gds}")
    layout = kdb.Layout()
    layout.read(str(gds))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{len(tops)} top cells in {gds}; name one with --top")
        top = tops[0]
    dbu = layout.dbu
    store = kdb.DeepShapeStore()
    store.threads = threads
    total = 0
    shapes = 0
    lines = []
    for metal in METALS:
        start = time.time()
        region = kdb.Region()
        for number, datatype in numbers[metal]:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += kdb.Region(top.begin_shapes_rec(index), store)
        count = region.count()
        shapes += count
        limit = rules[metal]
        pairs = region.merged().space_check(int(round(limit / dbu)), False, kdb.Metrics.Euclidian)
        # the edge pairs of one place (a corner gives two) count as one marker
        places = pairs.polygons(1).merged()
        found = places.count()
        total += found
        rule = f"{metal}.S.1"
        print(f"{rule}: minimum {limit * 1000:.0f} nm, {count} shapes, {found} markers "
              f"({time.time() - start:.0f} s)")
        gaps = [(pair.bbox().enlarged(1, 1), pair.distance()) for pair in pairs.each()]
        for n, place in enumerate(sorted(places.each(), key=lambda p: (p.bbox().left, p.bbox().bottom))):
            box = place.bbox()
            gap = min(d for b, d in gaps if b.overlaps(box)) * dbu * 1000
            box = box.enlarged(-1, -1)
            line = (f"{rule}: gap {gap:.1f} nm at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                    f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
            lines.append(line)
            if n < SHOWN:
                print("  " + line)
        if found > SHOWN:
            print(f"  ... {found - SHOWN} more")
    if shapes == 0:
        raise CheckError(f"no metal shapes under {top.name} in {gds}")
    if report:
        Path(report).write_text("".join(line + "\n" for line in lines))
    print(f"spacing: {total} markers in {top.name} of {gds}")
    return total


def self_test():
    """Draws gaps under and at each minimum, and expects markers at the ones under it alone."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spacing_self_test")
    numbers = layer_numbers(LAYER_MAP)
    rules = min_spacing(TECH_LEF)
    expected = []

    def box(metal, pin, x0, y0, x1, y1):
        number, datatype = numbers[metal][1 if pin else 0]
        top.shapes(layout.layer(number, datatype)).insert(kdb.Box(x0, y0, x1, y1))

    x = 0
    for metal in ("M2", "M5"):
        gap = int(round(rules[metal] * 1000))
        for under in (True, False):
            g = gap - 1 if under else gap
            # facing long edges: two pins of 24 x 168 nm, as at the die edge
            box(metal, True, x, 0, x + 24, 168)
            box(metal, True, x + 24 + g, 0, x + 48 + g, 168)
            if under:
                expected.append((metal, x + 24, x + 24 + g))
            x += 400
            # facing line ends: a wire drawn and a pin, end to end
            box(metal, False, x, 0, x + 24, 300)
            box(metal, True, x, 300 + g, x + 24, 600 + g)
            if under:
                expected.append((metal, x, x + 24))
            x += 400
            # corners: two squares touching diagonally at g / sqrt(2) on each axis
            d = int(g / 2 ** 0.5) + (0 if under else 1)
            box(metal, False, x, 0, x + 100, 100)
            box(metal, False, x + 100 + d, 100 + d, x + 200 + d, 200 + d)
            if under:
                expected.append((metal, x + 100, x + 100 + d))
            x += 600
    with tempfile.TemporaryDirectory() as work:
        gds = Path(work) / "spacing_self_test.gds"
        layout.write(str(gds))
        report = Path(work) / "markers.txt"
        found = check(gds, threads=1, report=report)
        seen = []
        for line in report.read_text().splitlines():
            match = re.match(r"(M\d)\.S\.1: gap [\d.]+ nm at \(([-\d.]+), ([-\d.]+)\) to \(([-\d.]+), ([-\d.]+)\) um$", line)
            if not match:
                print(f"self-test: unparsed marker line: {line}")
                return False
            seen.append((match.group(1), round(float(match.group(2)) * 1000), round(float(match.group(4)) * 1000)))
    # a marker's box may reach a nanometre past the gap at a corner
    near = lambda e, s: e[0] == s[0] and abs(e[1] - s[1]) <= 2 and abs(e[2] - s[2]) <= 2
    ok = (found == len(expected) == len(seen)
          and all(any(near(e, s) for s in seen) for e in expected)
          and all(any(near(e, s) for e in expected) for s in seen))
    print(f"self-test: expected {len(expected)} markers at {sorted(expected)}, found {found} at {sorted(seen)}")
    print(f"self-test: {'pass' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            sys.exit(0 if self_test() else 1)
        if not args.gds:
            parser.error("a GDS is needed")
        sys.exit(0 if check(args.gds, args.top, args.threads, args.report) == 0 else 1)
    except CheckError as error:
        print(f"spacing: cannot check: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
