#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a DEF, as a bad input for the layout checks.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", help="moves this port's pin to the middle of the die")
    parser.add_argument("--instance", help="moves this instance east by --east micrometres")
    parser.add_argument("--east", type=float, default=0.0)
    args = parser.parse_args()

    units = 1000
    die_middle = None
    section = None
    current = None
    changed = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_middle = (numbers[1] + numbers[3]) // 2
            elif words[:1] in (["PINS"], ["COMPONENTS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section and words[:1] == ["-"]:
                current = words[1]
            match = PLACEMENT.search(line)
            if match and section == "PINS" and current == args.pin:
                line = line.replace(match.group(0), f"+ {match.group(1)} ( {match.group(2)} {die_middle} )")
                changed += 1
            elif match and section == "COMPONENTS" and current == args.instance:
                x = int(match.group(2)) + round(args.east * units)
                line = line.replace(match.group(0), f"+ {match.group(1)} ( {x} {match.group(3)} )")
                changed += 1
            target.write(line)
    if not changed:
        print(f"damage_def: nothing matched in {args.source}")
        return 1
    print(f"damage_def: {changed} placements changed, written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
