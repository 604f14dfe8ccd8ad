"""Ratio of extracted to estimated wire capacitance, net by net.

Reads two SPEF files of one database: the placement estimate (scripts/estimate_spef.tcl) and
sign-off's extraction. For each net whose estimate is above a floor it divides the extracted total
capacitance by the estimated one, and prints the quantiles of that ratio. The post-route repair's
eco_wire_cap_scale setting is the 90th percentile.
"""

import argparse
import re
import statistics
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


def read_totals(path):
    """Total capacitance in farads of each *D_NET, by net name."""
    names, totals, unit, in_map = {}, {}, None, False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, scale, name = line.split()
                unit = float(scale) * UNITS[name.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                if unit is None:
                    sys.exit(f"{path}: *D_NET before *C_UNIT")
                _, key, total = line.split()[:3]
                totals[names.get(key, key)] = float(total) * unit
    if not totals:
        sys.exit(f"{path}: no *D_NET read")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--floor-ff", type=float, default=2.0, help="smallest estimate counted, fF")
    args = parser.parse_args()
    estimate = read_totals(args.estimate)
    extracted = read_totals(args.extracted)
    ratios = sorted(extracted[name] / cap for name, cap in estimate.items()
                    if cap > args.floor_ff * 1e-15 and name in extracted)
    if len(ratios) < 100:
        sys.exit(f"only {len(ratios)} nets in both files above {args.floor_ff} fF")
    print(f"nets above {args.floor_ff} fF estimated: {len(ratios)}")
    print(f"median {statistics.median(ratios):.3f}")
    for quantile in (0.1, 0.25, 0.75, 0.9, 0.95, 0.99):
        print(f"{int(quantile * 100)}th percentile {ratios[int(quantile * len(ratios))]:.3f}")


if __name__ == "__main__":
    main()
