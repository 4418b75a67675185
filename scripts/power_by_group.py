#!/usr/bin/env python3
"""Sum the power of the sign-off run's instance table by group of cells.

Usage: power_by_group.py INSTANCES_TSV

The table is the one that the sign-off power check writes (columns
instance, cell, internal_w, switching_w, leakage_w, total_w). Groups:
SRAM macros, flip-flops, clock gates, the clock tree (instances that clock
tree synthesis named clkbuf), other buffers and delay cells, and the rest of
the logic. Fill, tap and boundary cells are counted apart and must carry no
power. Exits non-zero on a missing column, an unparsed row or an empty
table.
"""
import sys

GROUPS = ["SRAM macros", "flip-flops", "clock gates", "clock tree",
          "buffers and delay cells", "logic"]
PHYSICAL = ("FILLER", "TAP", "PHY", "DECAP")


def group(inst, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAM macros"
    if cell.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    base = inst.rsplit(".", 1)[-1]
    if base.startswith(("clkbuf", "sram_clkbuf")):
        return "clock tree"
    if cell.startswith(("BUF", "HB")):
        return "buffers and delay cells"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    power = {g: 0.0 for g in GROUPS}
    count = {g: 0 for g in GROUPS}
    physical = 0
    with open(sys.argv[1]) as f:
        head = f.readline().rstrip("\n").split("\t")
        want = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if head != want:
            sys.exit(f"unexpected header: {head}")
        for n, line in enumerate(f, 2):
            cols = line.rstrip("\n").split("\t")
            if len(cols) != 6:
                sys.exit(f"line {n}: expected 6 columns: {line.rstrip()}")
            inst, cell = cols[0], cols[1]
            try:
                total = float(cols[5])
            except ValueError:
                sys.exit(f"line {n}: unparsed power: {line.rstrip()}")
            if inst.rsplit(".", 1)[-1].startswith(PHYSICAL) or cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                if total != 0.0:
                    sys.exit(f"line {n}: a physical cell carries power: {line.rstrip()}")
                physical += 1
                continue
            g = group(inst, cell)
            power[g] += total
            count[g] += 1
    if sum(count.values()) == 0:
        sys.exit("no instance in the table")
    print(f"{'group':<26}{'cells':>9}{'mW':>10}")
    for g in GROUPS:
        print(f"{g:<26}{count[g]:>9,}{power[g]*1e3:>10.2f}")
    print(f"{'sum of instances':<26}{sum(count.values()):>9,}{sum(power.values())*1e3:>10.2f}")
    print(f"{'fill, tap, boundary':<26}{physical:>9,}{0.0:>10.2f}")


if __name__ == "__main__":
    main()
