#!/usr/bin/env python3
"""Lint of the RTL with Verilator's -Wall warnings.

The RTL of design.json, with the models of the kit cell and the SRAM macros that it instantiates,
is read by `verilator --lint-only -Wall` under tests/lint/waivers.vlt, which names the warnings
that the RTL keeps and why. Any other warning or error fails, and so does a run that cannot start,
times out or prints a line that this script does not parse. An undriven output port, which the
testbench cannot see (Verilator drives an undriven signal with zero), is an UNDRIVEN warning.

usage: tests/lint/lint.py              lint the RTL
       tests/lint/lint.py --self-test  lint a copy of the RTL with the scan output's tie-off
                                       removed, which must fail on an undriven scan_out, then
                                       the RTL, which must pass
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
WAIVERS = REPO / "tests" / "lint" / "waivers.vlt"
MODELS = ["tests/models/ICGx2_ASAP7_75t_L.v", "tests/models/fakeram_256x128.v",
          "tests/models/fakeram7_256x256.v"]
TIMEOUT = 600
MESSAGE = re.compile(r"^%(Warning|Error)(-[A-Z0-9_]+)?: (.*)$")
CONTINUATION = re.compile(r"^(\s|%Error: Exiting due to)")
SUMMARY = re.compile(r"^- (V e r i l a t i o n   R e p o r t|Verilator): ")


def lint(root):
    """Runs Verilator on the RTL under root; returns the list of warnings and errors."""
    design = json.loads((REPO / "design.json").read_text())
    files = [str(root / f) for f in design["files"]] + [str(REPO / f) for f in MODELS]
    command = ["verilator", "--lint-only", "-Wall", "-Wno-fatal", "--top-module", design["top"],
               str(WAIVERS)] + files
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        return ["verilator not found"]
    except subprocess.TimeoutExpired:
        return [f"verilator did not finish in {TIMEOUT} s"]
    problems = []
    for line in (result.stdout + result.stderr).splitlines():
        if not line.strip() or CONTINUATION.match(line) or SUMMARY.match(line):
            continue
        match = MESSAGE.match(line)
        if match:
            problems.append(line)
        else:
            problems.append(f"unparsed line: {line}")
    if result.returncode != 0 and not problems:
        problems.append(f"verilator exited with {result.returncode}")
    return problems


def report(label, problems):
    for line in problems:
        print(f"{label}: {line}")
    print(f"{label}: {'FAIL' if problems else 'pass'} ({len(problems)} problems)")
    return not problems


def self_test():
    ok = True
    with tempfile.TemporaryDirectory() as work:
        copy = Path(work)
        shutil.copytree(REPO / "rtl", copy / "rtl")
        top = copy / "rtl" / "adrift_ce.sv"
        text = top.read_text()
        tie = "  assign scan_out = 16'd0;\n"
        if text.count(tie) != 1:
            print("self-test: the scan output's tie-off is not in rtl/adrift_ce.sv once")
            return False
        top.write_text(text.replace(tie, ""))
        problems = lint(copy)
        report("self-test, tie-off removed", problems)
        if not any("UNDRIVEN" in p and "'scan_out'" in p for p in problems):
            print("self-test: the lint did not report scan_out as undriven")
            ok = False
    problems = lint(REPO)
    ok = report("self-test, RTL as it is", problems) and ok
    print(f"self-test: {'pass' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    ok = self_test() if args.self_test else report("lint", lint(REPO))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
