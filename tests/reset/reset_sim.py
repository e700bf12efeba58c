#!/usr/bin/env python3
"""Four-state reset simulation of a gate-level netlist of adrift_ce in Icarus.

usage: tests/reset/reset_sim.py NETLIST [--work DIR] [--self-test]
"""
import argparse
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPO / "tests" / "scan"))
from gate_level import GateLevelError, Netlist, load_cells, need_tool, run, write_models

TESTBENCH = Path(__file__).resolve().parent / "reset_tb.v"

# rst_n is low for RESET_CYCLES edges from R0 (edge 0), so E0 is edge RESET_CYCLES
RESET_CYCLES = 4
E0 = RESET_CYCLES
KNOWN_FROM = E0 + 1
CYCLES = KNOWN_FROM + 500

# The handshake and status outputs must be low after edges R0 to E0 and known from KNOWN_FROM on.
# scan_out is gated by scan_en, which is low here, so every bit must be low after every edge.
# cb_rd_data is data that reset leaves untrusted, and no read is made, so it may be x but never z.
HANDSHAKE = ["s_axis_tready", "cb_rd_valid", "stat_done", "stat_release", "stat_error"]
SCAN_OUT = [f"scan_out[{index}]" for index in range(15, -1, -1)]
CONTROL = HANDSHAKE + SCAN_OUT


def read_netlist(netlist_path):
    netlist = Netlist(netlist_path)
    cells, _ = load_cells(netlist.cell_types())
    missing = netlist.connect_cells(cells)
    if missing:
        raise GateLevelError(f"no Liberty view of {', '.join(missing[:5])}")
    return netlist, cells


def source_flop(netlist, port):
    """The flop behind an output port, through buffers and inverters."""
    net = netlist.port_bits.get(port)
    for _ in range(100):
        drivers = [entry for entry in netlist.drivers.get(net, []) if entry[0] != "port"]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        name = drivers[0][0]
        cell = netlist.cells[netlist.instances[name].cell]
        if cell.sequential:
            return name
        if cell.buffer_parity() is None:
            return f"{name} ({cell.name})"
        net = netlist.net_of(name, cell.inputs()[0])
    return "a loop of buffers"


def simulate(netlist_path, netlist, cells, work, reset):
    need_tool("iverilog")
    need_tool("vvp")
    image = work / "reset.vvp"
    if not image.exists():
        models = write_models(netlist, cells, work, work)
        run(["iverilog", "-g2005", "-s", "reset_tb", "-o", str(image), str(TESTBENCH), str(models),
             str(netlist_path)], work / "iverilog.log")
    response_file = work / ("response.txt" if reset else "response_no_reset.txt")
    if response_file.exists():
        response_file.unlink()
    arguments = ["vvp", "-n", str(image), f"+reset_cycles={RESET_CYCLES}", f"+cycles={CYCLES}",
                 f"+response={response_file}"]
    if not reset:
        arguments.append("+no_reset")
    output = run(arguments, work / ("vvp.log" if reset else "vvp_no_reset.log"))
    if not response_file.exists():
        raise GateLevelError(f"the simulation wrote no response:\n{output}")
    samples = []
    for line in response_file.read_text().splitlines():
        fields = line.split()
        if len(fields) != 7 or len(fields[5]) != 16 or len(fields[6]) != 256:
            raise GateLevelError(f"malformed response line: {line[:80]}")
        values = dict(zip(HANDSHAKE, fields[:5]))
        values.update(zip(SCAN_OUT, fields[5]))
        values["cb_rd_data"] = fields[6]
        samples.append(values)
    if len(samples) != CYCLES:
        raise GateLevelError(f"response has {len(samples)} lines for {CYCLES} cycles")
    return samples


def check(samples):
    """One verdict a control output, one for cb_rd_data."""
    verdicts = []
    for port in CONTROL:
        faults = []
        # line k is sampled ahead of edge k, so it shows the value set by edge k - 1
        low_until = E0 if port in HANDSHAKE else CYCLES - 2
        high = [edge for edge in range(0, low_until + 1) if samples[edge + 1][port] != "0"]
        if high:
            faults.append(f"not low after {len(high)} edges, the first {high[0]} ({samples[high[0] + 1][port]})")
        unknown = [edge for edge in range(KNOWN_FROM, CYCLES - 1) if samples[edge + 1][port] not in "01"]
        if unknown and port in HANDSHAKE:
            faults.append(f"unknown after {len(unknown)} edges, the first {unknown[0]} "
                          f"({samples[unknown[0] + 1][port]})")
        verdicts.append((port, faults))
    floating = [edge for edge in range(KNOWN_FROM, CYCLES - 1) if "z" in samples[edge + 1]["cb_rd_data"]]
    data_faults = [f"z after {len(floating)} edges, the first {floating[0]}"] if floating else []
    verdicts.append(("cb_rd_data", data_faults))
    return verdicts


def report(verdicts, samples, netlist):
    for port, faults in verdicts:
        if faults and port.startswith("scan_out"):
            print(f"FAIL {port}: {', '.join(faults)}, driven by {source_flop(netlist, port)}")
        elif faults:
            print(f"FAIL {port}: {', '.join(faults)}")
        elif port == "cb_rd_data":
            unknown = sum("x" in samples[edge + 1][port] for edge in range(KNOWN_FROM, CYCLES - 1))
            print(f"pass {port}: never z, unknown after {unknown} of {CYCLES - 1 - KNOWN_FROM} edges (allowed)")
        elif port in HANDSHAKE:
            print(f"pass {port}: low after edges R0 to E0, known after edges E0+1 to E0+{CYCLES - 2 - E0}")
        else:
            print(f"pass {port}: low after edges R0 to E0+{CYCLES - 2 - E0}")
    failed = sum(1 for _, faults in verdicts if faults)
    print(f"{len(verdicts) - failed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description="check that the control outputs are known after reset")
    parser.add_argument("netlist")
    parser.add_argument("--work", type=Path, help="folder for generated files (build/dft/reset_NAME)")
    parser.add_argument("--self-test", action="store_true",
                        help="also run without asserting rst_n and expect the check to fail")
    arguments = parser.parse_args()
    netlist_path = Path(arguments.netlist).resolve()
    work = (arguments.work or REPO / "build" / "dft" / f"reset_{netlist_path.stem}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    image = work / "reset.vvp"
    if image.exists():
        image.unlink()

    started = time.time()
    try:
        print(f"rst_n low for edges R0 to R0+{RESET_CYCLES - 1}, E0 = R0+{RESET_CYCLES}")
        netlist, cells = read_netlist(netlist_path)
        samples = simulate(netlist_path, netlist, cells, work, reset=True)
        status = 1 if report(check(samples), samples, netlist) else 0
        if arguments.self_test:
            print("self-test: rst_n never asserted")
            samples = simulate(netlist_path, netlist, cells, work, reset=False)
            failed = report(check(samples), samples, netlist)
            caught = failed > 0
            print(f"{'pass' if caught else 'FAIL'} self-test: the check fails without reset ({failed} failed)")
            status = status or (0 if caught else 1)
    except GateLevelError as error:
        print(f"FAIL: {error}")
        print(f"0 passed, {len(CONTROL) + 1} failed")
        status = 1
    print(f"{time.time() - started:.0f} s, files in {work}")
    return status


if __name__ == "__main__":
    sys.exit(main())
