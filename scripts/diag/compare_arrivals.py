"""Mean, least and greatest change of clock arrival per top-level unit between two dumps of clock_arrivals.tcl.

Diagnostic, not a sign-off check. Usage: python3 compare_arrivals.py BEFORE.txt AFTER.txt
"""
import sys
from collections import defaultdict


def load(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rsplit(" ", 1)
            arrivals[name] = float(value)
    return arrivals


before, after = load(sys.argv[1]), load(sys.argv[2])
changes = defaultdict(list)
for name, value in after.items():
    if name in before:
        changes[name.split(".")[0].split("/")[0]].append(value - before[name])
for unit, values in sorted(changes.items(), key=lambda item: sum(item[1]) / len(item[1])):
    if len(values) > 20:
        print(f"{unit:28s} {len(values):6d} pins  mean {sum(values) / len(values):6.1f}  "
              f"least {min(values):6.1f}  greatest {max(values):6.1f} ps")
