"""Where the detailed router's violations lie: counts by layer and type, by 10 um bin, by the cell
masters named as their sources, and a map in PNG.

    python3 flow/drc_map.py REPORT DEF OUT_PREFIX

REPORT is the router's -output_drc file and DEF the routed design's (for instance masters and the
core's size). Writes OUT_PREFIX.txt and OUT_PREFIX.png. A line of the report that it cannot read
stops it.

The router writes the report from the database's marker categories, which keep at most 10,000
markers of a type; the rest of that type is dropped, in the router's own order (R3: 12,969 shorts
and 30,646 end-of-line keep-out markers, of which the report holds 10,000 each, none east of
x = 171 um and 152 um). A type at that count is named as capped, and its map is incomplete.
"""
import collections
import re
import sys

from png import write_png

BIN_UM = 10.0
MARKER_CAP = 10000

report, definition, prefix = sys.argv[1:4]

# Instance masters and the die from the DEF.
masters = {}
units = None
die = None
with open(definition) as stream:
    in_components = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(1)] = match.group(2)
if units is None or die is None:
    sys.exit(f"{definition}: no UNITS or DIEAREA")
width_um = (die[2] - die[0]) / units
height_um = (die[3] - die[1]) / units

markers = []
current = None
with open(report) as stream:
    for number, line in enumerate(stream, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            current = {"type": text.split(":", 1)[1].strip(), "srcs": [], "line": number}
            markers.append(current)
        elif current is None:
            sys.exit(f"{report}:{number}: line before the first violation: {text}")
        elif text.startswith("srcs:"):
            current["srcs"] = text.split(":", 1)[1].split()
        elif text.startswith("bbox"):
            match = re.match(r"bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)", text)
            if not match:
                sys.exit(f"{report}:{number}: unread bbox line: {text}")
            x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
            current["box"] = (x1, y1, x2, y2)
            current["layer"] = match.group(5)
        elif text.startswith("congestion information") or text.startswith("comment"):
            pass
        else:
            sys.exit(f"{report}:{number}: unread line: {text}")
for marker in markers:
    if "box" not in marker:
        sys.exit(f"{report}:{marker['line']}: violation without a bbox")

by_layer_type = collections.Counter((m["layer"], m["type"]) for m in markers)
by_layer = collections.Counter(m["layer"] for m in markers)
bins = collections.Counter()
for m in markers:
    x1, y1, x2, y2 = m["box"]
    bins[(int((x1 + x2) / 2 // BIN_UM), int((y1 + y2) / 2 // BIN_UM))] += 1
source_masters = collections.Counter()
source_kinds = collections.Counter()
for m in markers:
    for source in m["srcs"]:
        kind, _, name = source.partition(":")
        source_kinds[kind] += 1
        if kind == "inst":
            master = masters.get(name, "?")
            source_masters[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1

columns = int(width_um // BIN_UM) + 1
rows = int(height_um // BIN_UM) + 1
by_type = collections.Counter(m["type"] for m in markers)
capped = sorted(kind for kind, count in by_type.items() if count >= MARKER_CAP)
lines = [f"{len(markers)} violations in {report}"]
if capped:
    lines.append(f"capped at {MARKER_CAP} entries, so counted and mapped only in part: " + ", ".join(capped))
lines += ["", "by layer:"]
lines += [f"  {layer:6s} {count:7d}" for layer, count in by_layer.most_common()]
lines += ["", "by layer and type:"]
lines += [f"  {layer:6s} {kind:24s} {count:7d}" for (layer, kind), count in by_layer_type.most_common()]
lines += ["", "sources by kind:"]
lines += [f"  {kind:10s} {count:7d}" for kind, count in source_kinds.most_common()]
lines += ["", "instance sources by master (flavour dropped), top 30:"]
lines += [f"  {master:20s} {count:7d}" for master, count in source_masters.most_common(30)]
lines += ["", f"violations per {BIN_UM:g} um bin, north row first, x from 0 to {width_um:.0f} um:"]
for row in reversed(range(rows)):
    lines.append(f"{row * BIN_UM:5.0f} " + " ".join(f"{bins[(column, row)]:4d}" for column in range(columns)))
busiest = bins.most_common(15)
lines += ["", "busiest bins (x, y in um: count):"]
lines += [f"  ({c * BIN_UM:.0f}, {r * BIN_UM:.0f}): {count}" for (c, r), count in busiest]
open(prefix + ".txt", "w").write("\n".join(lines) + "\n")

# The map: 2 um a pixel drawn 4 times over, redder where more violations lie.
scale, zoom = 2.0, 4
grid = collections.Counter()
for m in markers:
    x1, y1, x2, y2 = m["box"]
    grid[(int((x1 + x2) / 2 // scale), int((y1 + y2) / 2 // scale))] += 1
w, h = int(width_um // scale) + 1, int(height_um // scale) + 1
pixels = [[(255, 255, 255)] * (w * zoom) for _ in range(h * zoom)]
for (x, y), count in grid.items():
    level = min(1.0, count / 20)
    colour = (255, int(255 * (1 - level)), int(255 * (1 - level)))
    for dy in range(zoom):
        row = pixels[(h - 1 - y) * zoom + dy]
        for dx in range(zoom):
            row[x * zoom + dx] = colour
write_png(prefix + ".png", pixels, w * zoom, h * zoom)
print("\n".join(lines[:40]))
