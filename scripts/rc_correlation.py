#!/usr/bin/env python3
"""Summarise the table of scripts/rc_correlation.tcl: extracted wire
capacitance against each estimate, by net size and by fanout, and the
least-squares slope of extracted against estimated capacitance.
Fails on an empty table or a line it cannot read."""
import csv
import sys


def fit(xs, ys):
    """slope and intercept of ys = a * xs + b"""
    n = len(xs)
    mx, my = sum(xs) / n, sum(ys) / n
    sxx = sum((x - mx) ** 2 for x in xs)
    sxy = sum((x - mx) * (y - my) for x, y in zip(xs, ys))
    if sxx == 0:
        sys.exit("estimates do not vary: no fit")
    a = sxy / sxx
    return a, my - a * mx


def main(path):
    nets = []
    with open(path) as table:
        for number, row in enumerate(csv.DictReader(table, delimiter="\t"), 2):
            try:
                nets.append((int(row["fanout"]), float(row["placement_fF"]),
                             float(row["global_fF"]), float(row["extracted_fF"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{path}:{number}: cannot read {row}")
    nets = [net for net in nets if net[3] > 0]
    if not nets:
        sys.exit(f"{path}: no net with extracted wire capacitance")
    print(f"{len(nets)} nets with extracted wire capacitance")
    total = [sum(net[i] for net in nets) for i in (1, 2, 3)]
    print("total wire capacitance: placement %.0f fF, global route %.0f fF, extracted %.0f fF" % tuple(total))
    print("%-22s %6s %14s %14s" % ("extracted", "nets", "/placement", "/global route"))
    for low, high in ((0, 1), (1, 3), (3, 10), (10, 30), (30, float("inf"))):
        group = [net for net in nets if low <= net[3] < high]
        if not group:
            continue
        ratio = lambda i: sum(net[3] for net in group) / max(1e-9, sum(net[i] for net in group))
        print("%-22s %6d %14.2f %14.2f" % (f"{low} to {high} fF", len(group), ratio(1), ratio(2)))
    print("%-22s %6s %14s %14s" % ("fanout", "nets", "/placement", "/global route"))
    for low, high in ((1, 2), (2, 4), (4, 8), (8, 16), (16, 10 ** 6)):
        group = [net for net in nets if low <= net[0] < high]
        if not group:
            continue
        ratio = lambda i: sum(net[3] for net in group) / max(1e-9, sum(net[i] for net in group))
        print("%-22s %6d %14.2f %14.2f" % (f"{low} to {high - 1}", len(group), ratio(1), ratio(2)))
    for i, name in ((1, "placement"), (2, "global route")):
        a, b = fit([net[i] for net in nets], [net[3] for net in nets])
        print(f"least squares: extracted = {a:.3f} x {name} {b:+.3f} fF")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: rc_correlation.py TABLE")
    main(sys.argv[1])
