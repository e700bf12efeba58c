#!/usr/bin/env python3
"""Proof that the reset value of band_valid_q in smoothing cannot be seen at the ports of smoothing.

usage: tests/formal/band_valid_reset.py [--work DIR] [--self-test]
"""
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL = REPO / "rtl"
CELL_MODEL = REPO / "tests" / "models" / "ICGx2_ASAP7_75t_L.v"

MODULE_LINE = "module smooth import adrift_pkg::*; (\n"
RESET_LINE = "      band_valid_q <= 1'b0;\n"
MINUTES = 60


class ProofError(Exception):
    pass


def write_mutant(work):
    """smooth.sv renamed smooth_mutant, with band_valid_q reset to 1."""
    text = (RTL / "smooth.sv").read_text()
    for line in (MODULE_LINE, RESET_LINE):
        if text.count(line) != 1:
            raise ProofError(f"rtl/smooth.sv holds {text.count(line)} lines '{line.strip()}', not one")
    text = text.replace(MODULE_LINE, MODULE_LINE.replace("smooth ", "smooth_mutant "))
    text = text.replace(RESET_LINE, RESET_LINE.replace("1'b0", "1'b1"))
    path = work / "smooth_mutant.sv"
    path.write_text(text)
    return path


# Every read defines SYNTHESIS, as the flow does. The RTL's own assertions are removed, since the
# inputs here are free and only the wrappers' checks and assumptions are meant.
def sequencer_task():
    files = [RTL / "fft_seq.sv", HERE / "unload_protocol.sv", HERE / "sequencer_unload.sv"]
    script = [f"read_slang -D SYNTHESIS --top sequencer_unload {' '.join(path.name for path in files)}",
              "chformal -remove a:src=fft_seq.sv*",
              "prep -top sequencer_unload",
              "flatten",
              "setundef -zero -init"]
    return files, script


def smoothing_task(top, extra_files, parameters="", keep="assert"):
    files = [RTL / "adrift_pkg.sv", RTL / "clock_gate.sv", CELL_MODEL, RTL / "smooth.sv", *extra_files]
    # The latch-based clock gates of the subband registers become clock enables, so that one
    # global clock serves the engines.
    script = [f"read_slang -D SYNTHESIS --top {top} {parameters} {' '.join(path.name for path in files)}",
              "chformal -remove a:src=smooth.sv* a:src=smooth_mutant.sv* %u",
              *([] if keep == "assert" else ["chformal -remove -assert"]),
              f"prep -top {top}",
              "flatten",
              "opt_expr -mux_undef",
              "formalff -declockgate",
              "opt_clean",
              "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr",
              "setundef -zero -init"]
    return files, script


def run_sby(work, name, task, mode="prove", engine="abc pdr", depth=None):
    files, script = task
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    options = ["[options]", f"mode {mode}", *([f"depth {depth}"] if depth else [])]
    config = work / f"{name}.sby"
    config.write_text("\n".join([*options, "", "[engines]", engine, "", "[script]", *script, "",
                                 "[files]", *map(str, files), ""]))
    try:
        done = subprocess.run(["sby", "-f", config.name], cwd=work, capture_output=True, text=True,
                              timeout=MINUTES * 60)
    except FileNotFoundError:
        raise ProofError("sby is not on the path") from None
    except subprocess.TimeoutExpired:
        return "TIMEOUT", f"{MINUTES} min", ""
    (work / f"{name}.log").write_text(done.stdout + done.stderr)
    verdict = re.search(r"DONE \((\w+), rc=\d+\)", done.stdout)
    failed = re.search(r"failed assertion \S+ at (\S+) step (\d+)", done.stdout)
    elapsed = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", done.stdout)
    seconds = f"{elapsed[1]} s" if elapsed else "time not reported"
    detail = f"{failed[1]}, step {failed[2]}" if failed else ""
    return (verdict[1] if verdict else "ERROR"), seconds, detail


def main():
    parser = argparse.ArgumentParser(description="prove that the band_valid_q reset mutant of smoothing is unobservable")
    parser.add_argument("--work", type=Path, help="folder for generated files (build/formal/band_valid_reset)")
    parser.add_argument("--self-test", action="store_true",
                        help="also run without the sequencer's quiet time and expect a counterexample")
    arguments = parser.parse_args()
    work = (arguments.work or REPO / "build" / "formal" / "band_valid_reset").resolve()
    work.mkdir(parents=True, exist_ok=True)

    started = time.time()
    failures = 0
    try:
        mutant = write_mutant(work)
        miter = [mutant, HERE / "unload_protocol.sv", HERE / "subband_cover.sv", HERE / "band_valid_reset.sv"]
        pairs = [HERE / "unload_protocol.sv", HERE / "subband_cover.sv", HERE / "smooth_pairs.sv"]
        runs = [
            ("sequencer", "fft_seq keeps the unload protocol and 24 quiet cycles after reset",
             sequencer_task(), {}),
            ("pairs", "each word of a pair holds only subbands that the pair has written",
             smoothing_task("smooth_pairs", pairs), {"engine": "smtbmc yices", "depth": 42}),
            ("smoothing", "smoothing and its mutant agree at the ports",
             smoothing_task("band_valid_reset", miter), {}),
            ("reach", "under the same assumptions a pair of nine or more subbands is written after reset",
             smoothing_task("band_valid_reset", miter, "-G COVER=1", keep="cover"),
             {"mode": "cover", "engine": "smtbmc yices", "depth": 60}),
        ]
        for name, claim, task, options in runs:
            verdict, seconds, detail = run_sby(work, name, task, **options)
            if verdict == "PASS":
                print(f"pass {name}: {claim} ({'reached' if name == 'reach' else 'proved'}, {seconds})")
            else:
                print(f"FAIL {name}: {claim}: {verdict} {detail} ({seconds}), see {work / name}")
                failures += 1
        if arguments.self_test:
            task = smoothing_task("band_valid_reset", miter, "-G QUIET=0 -G HELPERS=0")
            verdict, seconds, detail = run_sby(work, "no_quiet_time", task, mode="bmc", engine="smtbmc yices", depth=30)
            caught = verdict == "FAIL" and "band_valid_reset.sv" in detail
            print(f"{'pass' if caught else 'FAIL'} self-test: with unloads right after reset the ports differ: "
                  f"{verdict} {detail} ({seconds})")
            failures += 0 if caught else 1
    except ProofError as error:
        print(f"FAIL: {error}")
        failures += 1
    print(f"{time.time() - started:.0f} s, files in {work}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
