#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\S+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def count_cells(path, module):
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    found = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            header = MODULE.match(line)
            if header:
                current = header.group(1)
                found = found or current == module
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            if current != module:
                continue
            instance = INSTANCE.match(line)
            if not instance or instance.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cell = instance.group(1)
            flavour = FLAVOUR.search(cell)
            if PHYSICAL.match(cell):
                physical += 1
            elif flavour:
                counts[flavour.group(1)] += 1
            else:
                others[cell] = others.get(cell, 0) + 1
    if not found:
        raise ValueError(f"{path} has no module {module}")
    return counts, physical, others


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a level.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, help="the level's own module; instances of other modules are not counted")
    parser.add_argument("--limit", type=float, default=28.0, help="percent")
    args = parser.parse_args()

    try:
        counts, physical, others = count_cells(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print(f"SLVT SHARE FAIL {args.module}: could not run")
        return 2

    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL {args.module}: no standard cells in {args.netlist}")
        print(f"SLVT SHARE FAIL {args.module}: could not run")
        return 2
    share = 100.0 * counts["SL"] / cells
    blocks = ", ".join(f"{count} {cell}" for cell, count in sorted(others.items()))
    print(f"{args.module}: {cells} standard cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
          f"{physical} taps, fill and decap aside; other instances: {blocks or 'none'}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT SHARE {verdict} {args.module}: {share:.1f}% SLVT, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
