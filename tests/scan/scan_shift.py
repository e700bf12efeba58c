#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist of adrift_ce.

usage: tests/scan/scan_shift.py NETLIST [--work DIR] [--seed N]
       tests/scan/scan_shift.py NETLIST --self-test
"""
import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_level import REPO, GateLevelError, Netlist, load_cells, need_tool, run, write_models

CHAINS = 16
WINDOW = 64
TESTBENCH = Path(__file__).resolve().parent / "scan_shift_tb.v"


def is_scan_flop(cell):
    return cell is not None and cell.sequential and "SI" in cell.inputs() and len(cell.outputs()) == 1


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.gates = []
        self.polarity = 0
        self.error = None
        self.faults = []
        self.mismatches = []
        self.result = None


class Gate:
    def __init__(self, name, cell, pin, parity, enables):
        self.name = name
        self.cell = cell
        self.pin = pin
        self.parity = parity
        self.enables = enables

    def __str__(self):
        inputs = ", ".join(f"{pin} on scan_en" + (" through " + " and ".join(stages) if stages else "")
                           for pin, stages in self.enables)
        return f"{self.name} ({self.cell}, {inputs}{', inverting' if self.parity else ''})"


def enable_copies(netlist):
    """Nets that carry scan_en through buffers and inverters, with their parity and stage counts."""
    start = netlist.port_bits.get("scan_en")
    copies = {}
    stack = [(start, 0, 0)] if start is not None else []
    while stack:
        net, buffers, inverters = stack.pop()
        if net in copies or len(netlist.drivers.get(net, [])) != 1:
            continue
        copies[net] = (inverters % 2, buffers, inverters)
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                continue
            cell = netlist.cells.get(netlist.instances[load[0]].cell)
            stage = cell.buffer_parity() if cell is not None else None
            if stage is None:
                continue
            output = netlist.net_of(load[0], cell.outputs()[0])
            if output is not None:
                stack.append((output, buffers + 1 - stage, inverters + stage))
    return copies


def pass_through(netlist, copies, name, pin):
    """The gate that passes pin to its output while scan_en is 1, or None.

    Every other input must carry scan_en, and the Liberty function then has to reduce to the pin or
    its inverse. A constant or any other net on those inputs stops the chain."""
    cell = netlist.cells.get(netlist.instances[name].cell)
    if cell is None or cell.sequential or cell.clock_gate or len(cell.outputs()) != 1 or len(cell.inputs()) < 2:
        return None
    values = {}
    enables = []
    for other in cell.inputs():
        if other == pin:
            continue
        net = netlist.net_of(name, other)
        if net not in copies:
            return None
        parity, buffers, inverters = copies[net]
        values[other] = 1 - parity
        stages = [f"{count} {kind}{'s' if count > 1 else ''}" for count, kind in
                  ((buffers, "buffer"), (inverters, "inverter")) if count]
        enables.append((other, stages))
    try:
        low = cell.evaluate(cell.outputs()[0], {**values, pin: 0})
        high = cell.evaluate(cell.outputs()[0], {**values, pin: 1})
    except GateLevelError:
        return None
    if low == high:
        return None
    return Gate(name, cell.name, pin, low, enables)


def suspect(netlist, copies, name, pin):
    """Whether another input of a logic cell carries scan_en or a constant, as a failed chain gate would."""
    cell = netlist.cells.get(netlist.instances[name].cell)
    if cell is None or cell.sequential:
        return False
    for other, bits in netlist.instances[name].pins.items():
        if other != pin and len(bits) == 1:
            net = netlist.find(bits[0])
            if net in copies or net.startswith("'"):
                return True
    return False


def follow(netlist, copies, net):
    """Every scan input or scan_out that net reaches through buffers, inverters and gates opened by scan_en."""
    reached = []
    blocked = []
    stack = [(net, 0, 0, 0, [], [net])]
    seen = set()
    while stack:
        net, parity, buffers, inverters, gates, nets = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                if load[1].startswith("scan_out["):
                    reached.append((load[1], parity, buffers, inverters, gates, nets))
                continue
            name, pin, _ = load
            cell = netlist.cells.get(netlist.instances[name].cell)
            if pin == "SI" and is_scan_flop(cell):
                reached.append((name, parity, buffers, inverters, gates, nets))
                continue
            stage = cell.buffer_parity() if cell is not None else None
            if stage is not None:
                hop = (parity ^ stage, buffers + 1 - stage, inverters + stage, gates)
            else:
                gate = pass_through(netlist, copies, name, pin)
                if gate is None:
                    label = f"{name} ({netlist.instances[name].cell})"
                    blocked.append((not suspect(netlist, copies, name, pin), label))
                    continue
                hop = (parity ^ gate.parity, buffers, inverters, gates + [gate])
            output = netlist.net_of(name, cell.outputs()[0])
            if output is not None:
                stack.append((output, *hop, nets + [output]))
    return reached, [text for _, text in sorted(blocked)]


def trace(netlist):
    flops = {name for name, instance in netlist.instances.items() if is_scan_flop(netlist.cells.get(instance.cell))}
    copies = enable_copies(netlist)
    owner = {}
    chains = []
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.port_bits.get(f"scan_in[{index}]")
        if net is None:
            chain.error = f"no port scan_in[{index}]"
            continue
        while chain.error is None:
            reached, blocked = follow(netlist, copies, net)
            if not reached:
                chain.error = f"net {net} reaches no scan input after {len(chain.flops)} flops"
                if blocked:
                    chain.error += (f", stopped at {len(blocked)} {'cell' if len(blocked) == 1 else 'cells'} such as "
                                    f"{', '.join(blocked[:3])}")
                break
            if len(reached) > 1:
                names = ", ".join(entry[0] for entry in reached[:4])
                chain.error = f"net {net} reaches {len(reached)} scan inputs after {len(chain.flops)} flops ({names})"
                break
            target, parity, buffers, inverters, gates, nets = reached[0]
            for hop in nets:
                count = len(netlist.drivers.get(hop, []))
                if count != 1:
                    chain.faults.append(f"net {hop} has {count} drivers")
            chain.polarity ^= parity
            chain.buffers += buffers
            chain.inverters += inverters
            chain.gates += gates
            if target.startswith("scan_out["):
                if target != f"scan_out[{index}]":
                    chain.error = f"ends on {target} after {len(chain.flops)} flops"
                break
            if target in owner:
                chain.error = f"reaches {target} of chain {owner[target]} again"
                break
            owner[target] = index
            chain.flops.append(target)
            cell = netlist.cells[netlist.instances[target].cell]
            output = cell.outputs()[0]
            chain.polarity ^= output.endswith("N")
            net = netlist.net_of(target, output)
            if net is None:
                chain.error = f"{target} has no {output} net"
    unchained = sorted(flops - set(owner))
    return chains, flops, unchained


def stimulus(cycles, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(CHAINS) for _ in range(cycles)]


def simulate(netlist_path, netlist, cells, words, work):
    need_tool("iverilog")
    need_tool("vvp")
    models = write_models(netlist, cells, work, work)
    stimulus_file = work / "stimulus.hex"
    response_file = work / "response.txt"
    stimulus_file.write_text("".join(f"{word:04x}\n" for word in words))
    if response_file.exists():
        response_file.unlink()
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(image), str(TESTBENCH), str(models),
         str(netlist_path)], work / "iverilog.log")
    output = run(["vvp", "-n", str(image), f"+cycles={len(words)}", f"+stimulus={stimulus_file}",
                  f"+response={response_file}"], work / "vvp.log")
    if not response_file.exists():
        raise GateLevelError(f"the simulation wrote no response:\n{output}")
    lines = response_file.read_text().split()
    if len(lines) != len(words) or any(len(line) != CHAINS for line in lines):
        raise GateLevelError(f"response has {len(lines)} lines for {len(words)} cycles")
    return lines


def compare(chain, words, lines, length=None, polarity=None):
    """Cycles in which scan_out differs from the pattern delayed by the chain's length."""
    length = len(chain.flops) if length is None else length
    polarity = chain.polarity if polarity is None else polarity
    mismatches = []
    for cycle in range(length, len(words)):
        expected = str(((words[cycle - length] >> chain.index) & 1) ^ polarity)
        seen = lines[cycle][CHAINS - 1 - chain.index]
        if seen != expected:
            mismatches.append((cycle, expected, seen))
    return mismatches


def check(netlist_path, work, seed):
    """Trace and shift every chain, print the verdicts and return the chains."""
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    cells, _ = load_cells(netlist.cell_types())
    missing = netlist.connect_cells(cells)
    if missing:
        raise GateLevelError(f"no Liberty view of {', '.join(missing[:5])}")
    chains, flops, unchained = trace(netlist)

    traced = [chain for chain in chains if chain.error is None]
    words = []
    lines = []
    if traced:
        words = stimulus(max(len(chain.flops) for chain in traced) + WINDOW, seed)
        lines = simulate(netlist_path, netlist, cells, words, work)

    for chain in chains:
        if chain.error is None:
            chain.mismatches = compare(chain, words, lines)
            chain.result = not chain.mismatches and not chain.faults
    for chain in chains:
        name = f"chain {chain.index:2d}"
        if chain.error is not None:
            print(f"FAIL {name}: cannot be traced, {chain.error}")
            continue
        gates = "gated by " + ", ".join(str(gate) for gate in chain.gates) if chain.gates else "no gate"
        shape = (f"{len(chain.flops)} flops, {chain.buffers} buffers, {chain.inverters} inverters, {gates}, "
                 f"{'inverting' if chain.polarity else 'non-inverting'}")
        checked = len(words) - len(chain.flops)
        if chain.result:
            print(f"pass {name}: {shape}, {checked} bits returned after {len(chain.flops)} cycles")
            continue
        problems = list(chain.faults)
        if chain.mismatches:
            cycle, expected, seen = chain.mismatches[0]
            problems.append(f"{len(chain.mismatches)} of {checked} bits wrong, first in cycle {cycle} "
                            f"(expected {expected}, got {seen})")
        else:
            problems.append(f"{checked} bits returned after {len(chain.flops)} cycles")
        print(f"FAIL {name}: {shape}, {', '.join(problems)}")
    coverage = not unchained
    print(f"{'pass' if coverage else 'FAIL'} coverage: {len(flops) - len(unchained)} of {len(flops)} scan flops on a chain"
          + (f", left out {', '.join(unchained[:3])}" if unchained else ""))
    passed = sum(1 for chain in chains if chain.result) + coverage
    failed = CHAINS + 1 - passed
    print(f"{passed} passed, {failed} failed")
    return chains, words, lines, failed


# self-test

def replace_pin(text, instance, pin, value):
    name = instance if not instance.startswith("\\") else instance + " "
    start = text.find(f" {name} (")
    if start < 0 or text.find(f" {name} (", start + 1) >= 0:
        raise GateLevelError(f"cannot find instance {instance} once in the netlist")
    end = text.index(";", start)
    block = text[start:end]
    edited, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", block)
    if count != 1:
        raise GateLevelError(f"cannot find pin {pin} of {instance}")
    return text[:start] + edited + text[end:]


def self_test(netlist_path, work, seed):
    """Cut one chain, take the shift enable off one flop of another and close the output gate of a
    third, in a copy of the netlist."""
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path)
    cells, _ = load_cells(netlist.cell_types())
    netlist.connect_cells(cells)
    chains, _, _ = trace(netlist)
    usable = [chain for chain in chains if chain.error is None and len(chain.flops) > 4]
    gated = [chain for chain in usable if chain.gates]
    if len(usable) < 3 or not gated:
        print("FAIL self-test: fewer than three chains, or no gated chain, can be traced in the original netlist")
        print("0 passed, 1 failed")
        return 1
    closed = gated[-1]
    others = [chain for chain in usable if chain is not closed]
    cut, stuck = others[0], others[len(others) // 2]
    cut_flop = cut.flops[len(cut.flops) // 2]
    stuck_flop = stuck.flops[len(stuck.flops) // 2]
    gate = closed.gates[-1]
    enable_pin = gate.enables[0][0]

    text = Path(netlist_path).read_text()
    text = replace_pin(text, cut_flop, "SI", "1'b0")
    text = replace_pin(text, stuck_flop, "SE", "1'b0")
    text = replace_pin(text, gate.name, enable_pin, "1'b0")
    broken = work / "broken.v"
    broken.write_text(text)
    print(f"self-test: chain {cut.index} cut at the SI pin of {cut_flop}")
    print(f"self-test: chain {stuck.index} with SE of {stuck_flop} tied low")
    print(f"self-test: chain {closed.index} with {enable_pin} of {gate.name} ({gate.cell}) tied low")

    try:
        chains, words, lines, failed = check(broken, work, seed)
    except GateLevelError as error:
        print(f"FAIL self-test: the check stopped: {error}")
        print("0 passed, 1 failed")
        return 1

    verdicts = [
        (chains[cut.index].error is not None, f"chain {cut.index} reported as broken"),
        (chains[stuck.index].error is None and bool(chains[stuck.index].mismatches),
         f"chain {stuck.index} traced and failed in simulation"),
        (chains[closed.index].error is not None and len(chains[closed.index].flops) == len(closed.flops),
         f"chain {closed.index} reported as broken after its last flop"),
        (bool(lines) and bool(compare(closed, words, lines)),
         f"scan_out[{closed.index}] does not return the pattern of the original chain {closed.index}"),
        (failed > 0, "the check failed"),
    ]
    passing = [chain for chain in chains if chain.result]
    if passing:
        chain = passing[0]
        verdicts.append((bool(compare(chain, words, lines, length=len(chain.flops) + 1)),
                         f"chain {chain.index} fails against a length one flop longer"))
        verdicts.append((bool(compare(chain, words, lines, polarity=1 - chain.polarity)),
                         f"chain {chain.index} fails against the opposite polarity"))
    for ok, text in verdicts:
        print(f"{'pass' if ok else 'FAIL'} self-test: {text}")
    passed = sum(ok for ok, _ in verdicts)
    print(f"self-test: {passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", type=Path, help="folder for generated files (build/dft/scan_NAME)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true",
                        help="break three chains in a copy of the netlist and expect each to fail")
    arguments = parser.parse_args()
    netlist_path = Path(arguments.netlist).resolve()
    name = ("self_test_" if arguments.self_test else "") + netlist_path.stem
    work = (arguments.work or REPO / "build" / "dft" / f"scan_{name}").resolve()

    started = time.time()
    try:
        if arguments.self_test:
            status = self_test(netlist_path, work, arguments.seed)
        else:
            status = 1 if check(netlist_path, work, arguments.seed)[3] else 0
    except GateLevelError as error:
        print(f"FAIL: {error}")
        print(f"0 passed, {CHAINS + 1} failed")
        status = 1
    print(f"{time.time() - started:.0f} s, files in {work}")
    return status


if __name__ == "__main__":
    sys.exit(main())
