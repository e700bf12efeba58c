"""Placement estimate against extraction, net by net: a summary of flow/estimate_error.tcl's tables.

Usage: python3 flow/estimate_error.py EST.tsv EXT.tsv

Each table has one line a net: name, loads, wire capacitance (F), worst wire delay from the driver
to a load (ps) and worst slew at a load (ps). Nets are binned by their estimated wire capacitance;
for each bin the ratio extraction / estimate is given at the median and the 90th percentile.
A line that does not parse stops the script.
"""
import statistics
import sys


def load(path):
    nets = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            name, loads, cap, delay, slew = fields
            nets[name] = (int(loads), float(cap) * 1e15, float(delay), float(slew))
    if not nets:
        sys.exit(f"{path}: no net")
    return nets


def quantiles(values):
    values = sorted(values)
    return statistics.median(values), values[int(0.9 * len(values))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, extraction = load(sys.argv[1]), load(sys.argv[2])
    missing = set(estimate) ^ set(extraction)
    if missing:
        sys.exit(f"{len(missing)} nets are in one table only, e.g. {sorted(missing)[0]}")
    print("estimated wire cap (fF) | nets | cap ratio median / p90 | delay ratio median / p90 | slew ratio median / p90")
    for low, high in [(1, 3), (3, 6), (6, 12), (12, 25), (25, float("inf"))]:
        cap, delay, slew = [], [], []
        for name, (loads, est_cap, est_delay, est_slew) in estimate.items():
            if not low <= est_cap < high:
                continue
            _, ext_cap, ext_delay, ext_slew = extraction[name]
            cap.append(ext_cap / est_cap)
            if est_delay > 0.5:
                delay.append(ext_delay / est_delay)
            if est_slew > 5:
                slew.append(ext_slew / est_slew)
        if not cap or not delay or not slew:
            sys.exit(f"bin {low} to {high} fF is empty")
        print("{:>6} to {:<6} | {:6d} | {:.2f} / {:.2f} | {:.2f} / {:.2f} | {:.2f} / {:.2f}".format(
            low, high, len(cap), *quantiles(cap), *quantiles(delay), *quantiles(slew)))


if __name__ == "__main__":
    main()
