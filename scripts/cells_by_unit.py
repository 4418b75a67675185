#!/usr/bin/env python3
"""Count the cells and flip-flops of a synthesized netlist by unit.

Usage: cells_by_unit.py NETLIST [NETLIST]

A cell belongs to the unit named by the first part of its instance name
(``u_tracker.foo`` belongs to ``u_tracker``); cells whose names carry no
unit (the flat logic that synthesis builds across units) are counted as
``(flat)``. With two netlists, the second is compared with the first.
Exits non-zero when a netlist holds no cell or a cell line is not parsed.
"""
import collections
import re
import sys

CELL = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")
SKIP = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def count(path):
    cells = collections.Counter()
    flops = collections.Counter()
    total = 0
    in_module = False
    with open(path) as f:
        for line in f:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "module":
                in_module = True
                continue
            if not in_module or word in SKIP or word.startswith(("//", ".", ")", "(")):
                continue
            if not line.rstrip().endswith("("):
                continue
            m = CELL.match(line.rstrip())
            if not m:
                sys.exit(f"unparsed cell line in {path}: {line.rstrip()}")
            kind, name = m.group(1), m.group(2).lstrip("\\")
            unit = name.split(".", 1)[0] if "." in name else "(flat)"
            cells[unit] += 1
            total += 1
            if kind.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
                flops[unit] += 1
    if total == 0:
        sys.exit(f"no cell found in {path}")
    return cells, flops


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    runs = [count(p) for p in sys.argv[1:]]
    units = sorted(set().union(*(c.keys() for c, _ in runs)),
                   key=lambda u: -runs[-1][0].get(u, 0))
    head = "unit".ljust(18) + "".join(f"{'cells':>10}{'flops':>9}" for _ in runs)
    if len(runs) == 2:
        head += f"{'cells +/-':>11}{'flops +/-':>11}"
    print(head)
    for u in units + ["total"]:
        row = u.ljust(18)
        vals = []
        for c, fl in runs:
            n = sum(c.values()) if u == "total" else c.get(u, 0)
            k = sum(fl.values()) if u == "total" else fl.get(u, 0)
            vals.append((n, k))
            row += f"{n:>10,}{k:>9,}"
        if len(runs) == 2:
            row += f"{vals[1][0]-vals[0][0]:>+11,}{vals[1][1]-vals[0][1]:>+11,}"
        print(row)


if __name__ == "__main__":
    main()
