#!/usr/bin/env python3
"""Checks the integration views of adrift_ce as the top level reads them.

usage: flow/check_views.py [--build DIR] [--views DIR] [--work DIR] [--threads N]
"""

import argparse
import filecmp
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "ff")
TOLERANCE_PS = 2.0
CLK_PITCH_UM = 0.048
FILES = ["adrift_ce.gds", "adrift_ce.lef", "adrift_ce_ss.lib", "adrift_ce_ff.lib", "adrift_ce.v",
         "adrift_ce_physical.v", "adrift_ce.spef", "func.sdc", "adrift_ce.sdc", "shift.sdc"]
CONSTRAINTS = ["func.sdc", "adrift_ce.sdc", "shift.sdc"]
PHYSICAL_CELLS = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)
# ports that need no arc in mode func
UNTIMED = re.compile(r"^(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, ok, text):
        if ok:
            self.passed += 1
            print(f"pass: {text}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL: {text}", flush=True)
        return ok


def run(command, log, timeout, env=None):
    """Runs a tool, keeps its output in log, and returns (exit code, output); a crash or time-out is a failure."""
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        partial = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else error.stdout or ""
        output, code = partial + f"\ntimed out after {timeout} s\n", -1
    except OSError as error:
        output, code = f"{error}\n", -1
    log.write_text(output)
    return code, output


def ports_of_netlist(path):
    ports = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction))
                else:
                    step = 1 if int(low) <= int(high) else -1
                    ports += [(f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + step, step)]
            elif ports and re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def die_of_def(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no DIEAREA before COMPONENTS")


def core_of_def(path, row_height_um=0.27):
    """The extent of the rows, which is the core; the row statement gives no height, so the site's is used."""
    units, boxes = None, []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match and units:
                x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                boxes.append((x / units, y / units, (x + count_x * step_x) / units,
                              (y + (count_y - 1) * step_y) / units + row_height_um))
            if line.startswith("COMPONENTS"):
                break
    if not boxes:
        raise ValueError(f"{path} has no rows before COMPONENTS")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def liberty_pins(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        pins[match.group(1)] = match.group(2)
    return pins


def liberty_clock_tree(path):
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\);"
                             r"\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\);", text):
        found[(match.group(1), "rise")] = float(match.group(2))
        found[(match.group(1), "fall")] = float(match.group(3))
    return found


def liberty_figure(path, name):
    match = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)\s*;", Path(path).read_text(), re.M)
    return float(match.group(1)) if match else None


def kit_corner(corner):
    """Voltage and temperature of the kit's sequential library at the corner."""
    libraries = sorted((Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM").glob(
        f"asap7sc7p5t_SEQ_LVT_{corner.upper()}_nldm_*.lib*"))
    if not libraries:
        raise FileNotFoundError(f"no kit SEQ library at {corner}")
    opener = gzip.open if libraries[0].suffix == ".gz" else open
    with opener(libraries[0], "rt") as stream:
        text = stream.read(200000)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    return float(voltage.group(1)), float(temperature.group(1))


def read_timing(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        port, kind, edge, value = line.split("\t")
        figures[(port, kind, edge)] = None if value == "none" else float(value)
    return figures


def check_files(views, build, verdict):
    missing = [name for name in FILES if not (views / name).is_file()]
    verdict(not missing, f"views present in {views} ({', '.join(missing) or 'none'} missing)")
    for name in CONSTRAINTS:
        if (views / name).is_file():
            verdict(filecmp.cmp(views / name, ROOT / "constraints" / name, shallow=False),
                    f"{name} equals the committed constraints/{name}")
    if (views / "adrift_ce.spef").is_file():
        with open(views / "adrift_ce.spef") as stream:
            head = stream.read(4000)
        verdict(re.search(r'^\*DESIGN\s+"adrift_ce"', head, re.M) is not None, "SPEF is an extraction of adrift_ce")
        verdict(filecmp.cmp(views / "adrift_ce.spef", build / "final.spef", shallow=False),
                "SPEF equals the flow's extraction (final.spef, one extraction with the kit's rules)")
    return not missing


def check_netlists(views, verdict):
    logical = (views / "adrift_ce.v").read_text()
    physical = (views / "adrift_ce_physical.v").read_text()
    verdict(not PHYSICAL_CELLS.search(logical), "adrift_ce.v has no tap, filler or decap cells")
    counts = {kind: len(re.findall(rf"^\s*{kind}\w*\s", physical, re.M)) for kind in ("TAPCELL", "FILLER", "DECAP")}
    verdict(all(counts.values()), "adrift_ce_physical.v has the physical cells (" +
            ", ".join(f"{count} {kind}" for kind, count in counts.items()) + ")")
    verdict(re.search(r"\.VDD\(VDD\)", physical) is not None, "adrift_ce_physical.v has the supply connections")


def check_gds(views, die, verdict, work):
    script = work / "gds.py"
    script.write_text(
        "import sys\nimport klayout.db as db\n"
        "layout = db.Layout()\nlayout.read(sys.argv[1])\n"
        "tops = [cell.name for cell in layout.top_cells()]\n"
        "box = layout.cell('adrift_ce').dbbox() if layout.cell('adrift_ce') else None\n"
        "print('tops', ' '.join(tops))\n"
        "print('box', box.left, box.bottom, box.right, box.top) if box else print('box none')\n")
    code, output = run([sys.executable, str(script), str(views / "adrift_ce.gds")], work / "gds.log", 1200)
    tops = re.search(r"^tops (.*)$", output, re.M)
    box = re.search(r"^box ([-\d.e]+) ([-\d.e]+) ([-\d.e]+) ([-\d.e]+)$", output, re.M)
    if not verdict(code == 0 and tops and box, "GDS read by KLayout"):
        return
    verdict(tops.group(1).split() == ["adrift_ce"], f"GDS has the one top cell adrift_ce ({tops.group(1)})")
    extent = tuple(float(value) for value in box.groups())
    verdict(all(abs(a - b) < 1e-3 for a, b in zip(extent, die)),
            f"GDS top cell spans the die, {extent[2] - extent[0]:.3f} x {extent[3] - extent[1]:.3f} um")


def check_lef(views, die, core, ports, verdict, work):
    dump = work / "lef.tsv"
    env = dict(os.environ, VIEWS_LEF=str(views / "adrift_ce.lef"), VIEWS_OUT=str(dump))
    dump.unlink(missing_ok=True)
    code, output = run(["openroad", "-exit", "-no_splash", "-threads", "1", "flow/check_views_lef.tcl"],
                       work / "lef.log", 600, env)
    problems = re.findall(r"^.*\[(?:ERROR|WARNING) .*$", output, re.M)
    if not verdict(code == 0 and dump.is_file() and not problems,
                   f"LEF read by OpenROAD with the kit's technology LEF ({len(problems)} errors or warnings)"):
        for line in problems[:10]:
            print(f"    {line}")
        return set()

    width = height = None
    kind = ""
    pins, shapes, obstructions = {}, {}, []
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "size":
            width, height = float(fields[1]), float(fields[2])
        elif fields[0] == "class":
            kind = fields[1]
        elif fields[0] == "pin":
            pins[fields[1]] = fields[2]
            shapes.setdefault(fields[1], [])
        elif fields[0] == "shape":
            shapes[fields[1]].append((fields[2], *map(float, fields[3:7])))
        elif fields[0] == "obstruction":
            obstructions.append((fields[2], *map(float, fields[3:7])))
        else:
            verdict(False, f"unparsed line in the LEF dump: {line}")

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    verdict(kind == "BLOCK", f"LEF macro adrift_ce is CLASS BLOCK ({kind})")
    verdict(abs(width - die_width) < 1e-3 and abs(height - die_height) < 1e-3,
            f"LEF size {width:.3f} x {height:.3f} um equals the die, {die_width:.3f} x {die_height:.3f} um")

    # supplies
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = {shape[0] for shape in shapes.get(name, [])}
        verdict(pins.get(name) == use and layers == {"M9"},
                f"supply pin {name} is {pins.get(name)} on {', '.join(sorted(layers)) or 'no layer'} "
                f"({len(shapes.get(name, []))} straps, {use} on M9 expected)")

    # signal pins: sides and layers of the floorplan
    signals = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    misplaced = []
    sides = {}
    for name in sorted(signals):
        if name.startswith("s_axis_"):
            side, layer = "west", "M4"
        elif name.startswith(("cb_rd_", "stat_")):
            side, layer = "east", "M4"
        else:
            side, layer = "south", "M5"
        boxes = shapes[name]
        on_edge = {
            "west": lambda box: abs(box[1] - die[0]) < 1e-4,
            "east": lambda box: abs(box[3] - die[2]) < 1e-4,
            "south": lambda box: abs(box[2] - die[1]) < 1e-4,
        }[side]
        if not boxes or any(box[0] != layer for box in boxes) or not any(on_edge(box) for box in boxes):
            found = ", ".join(f"{box[0]} ({box[1]:.3f}, {box[2]:.3f})" for box in boxes) or "no shape"
            misplaced.append(f"{name}: {side} edge on {layer} expected, found {found}")
        else:
            sides[side] = sides.get(side, 0) + 1
    verdict(not misplaced, f"{len(signals) - len(misplaced)} of {len(signals)} signal pins on their edge and layer "
            f"({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))})")
    for line in misplaced[:20]:
        print(f"    {line}")
    clk = shapes.get("clk", [])
    if clk:
        centre = (clk[0][1] + clk[0][3]) / 2
        middle = (die[0] + die[2]) / 2
        verdict(abs(centre - middle) <= CLK_PITCH_UM / 2,
                f"clk at the middle of the south edge, x = {centre:.3f} um (middle {middle:.3f})")
    else:
        verdict(False, "clk pin present in the LEF")

    # obstructions
    for level in range(1, 8):
        layer = f"M{level}"
        covered = any(box[0] == layer and box[1] <= core[0] + 1e-4 and box[2] <= core[1] + 1e-4
                      and box[3] >= core[2] - 1e-4 and box[4] >= core[3] - 1e-4 for box in obstructions)
        verdict(covered, f"{layer} obstructed over the core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f})")

    names = {name for name, _ in ports}
    verdict(signals == names, f"LEF signal pins equal the netlist ports ({len(signals)} and {len(names)}; "
            f"{len(signals - names)} only in the LEF, {len(names - signals)} only in the netlist)")
    return signals


def check_liberty_reads(views, ports, verdict, work):
    wanted = dict(ports)
    for corner in CORNERS:
        path = views / f"adrift_ce_{corner}.lib"
        first = path.read_text().split("\n", 1)[0]
        verdict(first.startswith("/*") and "Generated by" in first and "make views" in first,
                f"{path.name} begins with its generated-file comment")
        script = work / f"read_{corner}.tcl"
        script.write_text(f"read_liberty {path}\nputs \"cells [llength [get_lib_cells */adrift_ce]]\"\n")
        code, output = run(["sta", "-no_splash", "-exit", str(script)], work / f"sta_read_{corner}.log", 300)
        problems = re.findall(r"^.*(?:Error|Warning).*$", output, re.M)
        verdict(code == 0 and "cells 1" in output and not problems,
                f"{path.name} read by OpenSTA ({len(problems)} errors or warnings)")
        # Yosys counts a bus as one port
        counts = {direction: len({re.sub(r"\[\d+\]$", "", name) for name, side in ports if side == direction})
                  for direction in ("input", "output")}
        code, output = run(["yosys", "-p", f"read_liberty -lib {path}; "
                            f"select -assert-count {counts['input']} =adrift_ce/i:*; "
                            f"select -assert-count {counts['output']} =adrift_ce/o:*"],
                           work / f"yosys_read_{corner}.log", 300)
        problems = re.findall(r"^.*(?:ERROR|Warning).*$", output, re.M)
        verdict(code == 0 and not problems, f"{path.name} read by Yosys read_liberty -lib, cell adrift_ce with "
                f"{counts['input']} inputs and {counts['output']} outputs ({len(problems)} errors or warnings)")
        for line in problems[:5]:
            print(f"    {line}")
        pins = liberty_pins(path)
        directions = {"input": "input", "output": "output", "inout": "inout"}
        differ = sorted(name for name in set(pins) | set(wanted) if directions.get(pins.get(name)) != wanted.get(name))
        verdict(not differ, f"{path.name} pins equal the netlist ports with their directions "
                f"({len(pins)} pins; {len(differ)} differ{': ' + ', '.join(differ[:5]) if differ else ''})")
        voltage, temperature = kit_corner(corner)
        nominal = (liberty_figure(path, "nom_voltage"), liberty_figure(path, "nom_temperature"))
        verdict(nominal == (voltage, temperature),
                f"{path.name} is at the kit's {corner.upper()} corner, {nominal[0]} V and {nominal[1]} C "
                f"({voltage} V and {temperature} C)")


def wrapper(ports, path):
    buses = {}
    for name, direction in ports:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module adrift_ce_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("  adrift_ce block (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def check_timing(views, build, ports, threads, verdict, work):
    top = work / "adrift_ce_top.v"
    wrapper(ports, top)
    figures = {}
    for corner in CORNERS:
        for source in ("block", "model"):
            out = work / f"timing_{source}_{corner}.tsv"
            out.unlink(missing_ok=True)
            env = dict(os.environ, BUILD_DIR=str(build), VIEWS_CORNER=corner, VIEWS_SOURCE=source,
                       VIEWS_OUT=str(out), VIEWS_LIB=str(views / f"adrift_ce_{corner}.lib"), VIEWS_WRAPPER=str(top))
            if source == "block":
                command = ["openroad", "-exit", "-no_splash", "-threads", str(threads), "flow/check_views_timing.tcl"]
            else:
                command = ["sta", "-no_splash", "-exit", "flow/check_views_timing.tcl"]
            code, output = run(command, work / f"timing_{source}_{corner}.log", 3600, env)
            errors = re.findall(r"^.*(?:\[ERROR|Error).*$", output, re.M)
            ok = verdict(code == 0 and out.is_file() and not errors,
                         f"{'routed block with its SPEF' if source == 'block' else f'adrift_ce_{corner}.lib in a wrapper'} "
                         f"timed at {corner.upper()}")
            if not ok:
                for line in errors[:5]:
                    print(f"    {line}")
                return
            figures[(source, corner)] = read_timing(out)

    expected = {(name, kind, edge)
                for name, direction in ports if not UNTIMED.match(name)
                for kind in (("setup", "hold") if direction == "input" else ("max", "min"))
                for edge in ("rise", "fall")}
    for corner in CORNERS:
        block, model = figures[("block", corner)], figures[("model", corner)]
        untimed = sorted(key for key in expected if block.get(key) is None or model.get(key) is None)
        verdict(not untimed, f"{corner.upper()}: every functional port timed in the block and in the view "
                f"({len(expected)} arcs; {len(untimed)} missing{': ' + ', '.join('/'.join(key) for key in untimed[:5]) if untimed else ''})")
        extra = sorted(key for key in set(block) | set(model)
                       if key not in expected and (block.get(key) is None) != (model.get(key) is None))
        verdict(not extra, f"{corner.upper()}: block and view time the same other ports ({len(extra)} differ"
                f"{': ' + ', '.join('/'.join(key) for key in extra[:5]) if extra else ''})")
        for kind, label in (("setup", "setup at the inputs"), ("hold", "hold at the inputs"),
                            ("max", "clock to output")):
            keys = [key for key in expected if key[1] == kind and block.get(key) is not None and model.get(key) is not None]
            if not keys:
                verdict(False, f"{corner.upper()}: no {label} arc compared")
                continue
            differences = sorted(((abs(model[key] - block[key]), key) for key in keys), reverse=True)
            worst, key = differences[0]
            over = [item for item in differences if item[0] > TOLERANCE_PS]
            verdict(not over, f"{corner.upper()}: {label}, {len(keys)} arcs, worst difference {worst:.2f} ps at "
                    f"{key[0]} {key[2]} (view {model[key]:.1f}, block {block[key]:.1f} ps; tolerance {TOLERANCE_PS} ps; "
                    f"{len(over)} over)")
            for difference, key in over[:10]:
                print(f"    {key[0]} {key[1]} {key[2]}: view {model[key]:.1f} ps, block {block[key]:.1f} ps")

        # write_timing_model gives an output one clock-to-output for each edge, the late one, which
        # a top also takes for hold. How much earlier the block can switch is reported, not judged.
        keys = [key for key in expected if key[1] == "min" and block.get(key) is not None and model.get(key) is not None]
        if keys:
            gap, key = max((model[key] - block[key], key) for key in keys)
            print(f"note: {corner.upper()}: the view has no early clock to output; the block's is up to {gap:.1f} ps "
                  f"shorter than the view's, at {key[0]} {key[2]} (view {model[key]:.1f}, block {block[key]:.1f} ps)")

    # the corners against each other
    slow, fast = figures[("model", "ss")], figures[("model", "ff")]
    keys = [key for key in expected if key[1] == "max" and slow.get(key) is not None and fast.get(key) is not None]
    slower = [key for key in keys if fast[key] >= slow[key]]
    verdict(keys and not slower, f"FF faster than SS on every clock-to-output arc ({len(keys)} compared, "
            f"{len(slower)} not faster{': ' + ', '.join('/'.join(key) for key in slower[:5]) if slower else ''})")
    trees = {corner: liberty_clock_tree(views / f"adrift_ce_{corner}.lib") for corner in CORNERS}
    verdict(len(trees["ss"]) == 4 and trees["ss"].keys() == trees["ff"].keys()
            and all(trees["ff"][key] < trees["ss"][key] for key in trees["ss"]),
            "FF faster than SS on the clock tree path, " + ", ".join(
                f"{side} {edge} {trees['ss'].get((side, edge), float('nan')):.1f} against {trees['ff'].get((side, edge), float('nan')):.1f} ps"
                for side in ("min", "max") for edge in ("rise",)))
    for kind in ("setup", "hold"):
        keys = [key for key in expected if key[1] == kind and slow.get(key) is not None and fast.get(key) is not None]
        shifts = [fast[key] - slow[key] for key in keys]
        if shifts:
            print(f"note: {kind} at the inputs moves by {min(shifts):+.1f} to {max(shifts):+.1f} ps from SS to FF, "
                  "since the clock tree shortens more than the input paths; constraints are not compared by corner")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--build", default="build/flow", help="build folder with final.def and final.spef")
    parser.add_argument("--views", help="folder of the views (default: BUILD/views)")
    parser.add_argument("--work", help="folder for the check's own files (default: BUILD/check_views)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    build = (ROOT / args.build).resolve()
    views = (ROOT / args.views).resolve() if args.views else build / "views"
    work = (ROOT / args.work).resolve() if args.work else build / "check_views"
    work.mkdir(parents=True, exist_ok=True)
    verdict = Verdicts()

    try:
        if check_files(views, build, verdict):
            die = die_of_def(build / "final.def")
            core = core_of_def(build / "final.def")
            ports = ports_of_netlist(views / "adrift_ce.v")
            verdict(len(ports) > 0, f"{len(ports)} ports in adrift_ce.v")
            check_netlists(views, verdict)
            check_gds(views, die, verdict, work)
            check_lef(views, die, core, ports, verdict, work)
            check_liberty_reads(views, ports, verdict, work)
            check_timing(views, build, ports, args.threads, verdict, work)
    except Exception as error:  # a check that cannot run fails
        verdict(False, f"check stopped: {type(error).__name__}: {error}")

    print(f"check_views: {verdict.passed} passed, {verdict.failed} failed")
    return 1 if verdict.failed or not verdict.passed else 0


if __name__ == "__main__":
    sys.exit(main())
