"""Per-port-group figures of the timing views, as the integration manual's table (reStructuredText).

Usage: python3 flow/port_table.py CHECK_VIEWS_FOLDER

Reads the tables that flow/check_views.py writes (timing_model_CORNER.tsv from the Liberty view,
timing_block_CORNER.tsv from the routed block with its extraction) at SS and FF, and prints for each
group of ports the worst setup and hold at the inputs and the late clock-to-output from the views,
and the early clock-to-output from the block. A port that is in no group, a group without lines at a
corner, a group timed at one corner only or a line that does not parse stops the script.
"""
import re
import sys
from pathlib import Path

GROUPS = [
    ("``s_axis_tdata``, ``tuser``, ``tvalid``, ``tlast``", "in", r"s_axis_t(data|user|valid|last)\b"),
    ("``cb_rd_en``, ``cb_rd_addr``, ``cb_rd_done``", "in", r"cb_rd_(en|addr|done)\b"),
    ("``rst_n``", "in", r"rst_n$"),
    ("``scan_en``, ``scan_in``", "in", r"scan_(en|in)\b"),
    ("``s_axis_tready``", "out", r"s_axis_tready$"),
    ("``cb_rd_valid``, ``cb_rd_data``", "out", r"cb_rd_(valid|data)\b"),
    ("``stat_done``, ``stat_release``, ``stat_error``", "out", r"stat_(done|release|error)$"),
    ("``scan_out``", "out", r"scan_out\b"),
]
CORNERS = ("ss", "ff")


def load(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("setup", "hold", "max", "min"):
                sys.exit(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            port, kind, edge, value = fields
            # "none": the port has no timed path in mode func (scan ports under case analysis)
            figures.setdefault((port, kind), []).append(None if value == "none" else float(value))
    if not figures:
        sys.exit(f"{path}: no figure")
    return figures


def group_of(port):
    for index, (_, _, pattern) in enumerate(GROUPS):
        if re.match(pattern, port):
            return index
    sys.exit(f"port {port} is in no group")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    worst = {}
    for corner in CORNERS:
        for source, kinds in (("model", ("setup", "hold", "max")), ("block", ("min",))):
            for (port, kind), values in load(folder / f"timing_{source}_{corner}.tsv").items():
                if kind not in kinds:
                    continue
                key = (group_of(port), kind, corner)
                values = [value for value in values if value is not None]
                if not values:
                    worst.setdefault(key, None)
                    continue
                # the worst figure: the largest setup, hold and late clock-to-output, the smallest early one
                value = min(values) if kind == "min" else max(values)
                if worst.get(key) is None or (value < worst[key] if kind == "min" else value > worst[key]):
                    worst[key] = value
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Ports\n     - Setup, SS / FF\n     - Hold, SS / FF\n"
          "     - Clock to output, late, SS / FF\n     - Clock to output, early, SS / FF")
    for index, (label, direction, _) in enumerate(GROUPS):
        kinds = ("setup", "hold") if direction == "in" else ("max", "min")
        cells = []
        for kind in kinds:
            keys = [(index, kind, corner) for corner in CORNERS]
            missing = [key[2].upper() for key in keys if key not in worst]
            if missing:
                sys.exit(f"{label}: no {kind} line at {', '.join(missing)}")
            pair = [worst[key] for key in keys]
            if pair == [None, None]:
                cells.append("no timed path in ``func``")
            elif None in pair:
                sys.exit(f"{label}: {kind} timed at one corner only")
            else:
                cells.append(f"{pair[0]:.1f} / {pair[1]:.1f} ps")
        columns = cells + ["", ""] if direction == "in" else ["", ""] + cells
        print(f"   * - {label}")
        for cell in columns:
            print(f"     - {cell}".rstrip())


if __name__ == "__main__":
    main()
