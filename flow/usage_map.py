"""The global route's usage against capacity, from flow/grt_usage.tcl's file: mean and 90th
percentile of each layer over the bins that a macro does not block, the bins of M2 to M7 together
at 80% and 85% or more, and a map in PNG of M2 to M7 without the layers that a macro fills (10 um a
bin, white at 50% or less, red at 90% or more).

    python3 flow/usage_map.py USAGE OUT_PREFIX

Writes OUT_PREFIX.txt and OUT_PREFIX.png. A line that it cannot read stops it.
"""
import statistics
import sys

from png import write_png

usage_file, prefix = sys.argv[1:3]
bins = {}
with open(usage_file) as stream:
    for number, line in enumerate(stream, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{usage_file}:{number}: unread line: {line.strip()}")
        layer, x, y, usage, capacity = fields[0], int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])
        bins[(layer, x, y)] = (usage, capacity)
if not any(layer == "all" for layer, _, _ in bins):
    sys.exit(f"{usage_file}: no bins of all layers")

# The capacity is the router's, after its layer adjustments, so runs with other adjustments are
# compared by the usage in tracks.
lines = [f"usage in {usage_file}", "", "layer  mean  90th percentile, over bins that no macro fills, and usage in tracks"]
for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]:
    shares = sorted(100 * u / c for (name, _, _), (u, c) in bins.items() if name == layer and c and u < c)
    if not shares:
        sys.exit(f"{usage_file}: no bins of {layer}")
    tracks = sum(u for (name, _, _), (u, c) in bins.items() if name == layer)
    lines.append(f"{layer:5s} {statistics.mean(shares):5.1f} {shares[int(0.9 * len(shares))]:5.1f} {tracks:9d}")
total = {(x, y): 100 * u / c for (name, x, y), (u, c) in bins.items() if name == "all" and c}
lines += ["", f"M2 to M7: mean {statistics.mean(total.values()):.1f}%, "
          f"{sum(1 for v in total.values() if v >= 80)} bins at 80% or more, "
          f"{sum(1 for v in total.values() if v >= 85)} at 85% or more, fullest {max(total.values()):.1f}%"]
# Over a macro M2 to M4 are full by blockage; the map and the table below leave those layers out.
open_usage = {}
for (name, x, y), (u, c) in bins.items():
    if name != "all" and c and u < c:
        used, room = open_usage.get((x, y), (0, 0))
        open_usage[(x, y)] = (used + u, room + c)
open_share = {key: 100 * u / c for key, (u, c) in open_usage.items()}
lines += [f"M2 to M7 without the layers that a macro fills: {sum(1 for v in open_share.values() if v >= 80)} bins "
          f"at 80% or more, {sum(1 for v in open_share.values() if v >= 85)} at 85% or more"]
total = open_share
lines += ["", "M2 to M7 by bin (%), without the layers that a macro fills, north row first:"]
xs = sorted({x for x, _ in total})
ys = sorted({y for _, y in total}, reverse=True)
for y in ys:
    lines.append(f"{y:4d} " + " ".join(f"{total.get((x, y), 0):3.0f}" for x in xs))
open(prefix + ".txt", "w").write("\n".join(lines) + "\n")

zoom = 12
pixels = [[(255, 255, 255)] * (len(xs) * zoom) for _ in range(len(ys) * zoom)]
for row, y in enumerate(ys):
    for column, x in enumerate(xs):
        level = min(1.0, max(0.0, (total.get((x, y), 0) - 50) / 40))
        colour = (255, int(255 * (1 - level)), int(255 * (1 - level)))
        for dy in range(zoom):
            for dx in range(zoom):
                pixels[row * zoom + dy][column * zoom + dx] = colour
write_png(prefix + ".png", pixels, len(xs) * zoom, len(ys) * zoom)
print("\n".join(lines[:12]))
