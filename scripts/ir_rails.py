#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys
import tomllib

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def worst_drop(path, nominal):
    rows = 0
    worst = None
    values = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            rows += 1
            try:
                drop = abs(float(row["Voltage"]) - nominal)
                float(row["X location"]), float(row["Y location"])
            except ValueError:
                raise ValueError(f"{path} line {reader.line_num} cannot be read: {row}")
            values.append(drop)
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if not rows:
        raise ValueError(f"{path} holds no pins")
    return worst, values


def main():
    parser = argparse.ArgumentParser(description="Worst IR drop of each supply net in a sign-off run's ir output.")
    parser.add_argument("--run", required=True, help="the run's --out folder")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the power corner (ASAP7 typical)")
    args = parser.parse_args()

    try:
        limit = float(tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL no ir_drop_pct in {args.limits}: {error}")
        print("IR RAILS FAIL: could not run")
        return 2
    files = sorted(pathlib.Path(args.run, "ir").glob("*.voltage.csv"))
    if not files:
        print(f"FAIL no voltages under {args.run}/ir; the run has no ir output")
        print("IR RAILS FAIL: could not run")
        return 2

    failures = 0
    print(f"{args.run}: supply {args.supply:g} V, limit {limit:g}% ({10 * args.supply * limit:.2f} mV)")
    for path in files:
        net = path.name[: -len(".voltage.csv")]
        nominal = 0.0 if net.upper().startswith(("VSS", "GND")) else args.supply
        try:
            (drop, row), values = worst_drop(path, nominal)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        share = 100 * drop / args.supply
        over = sum(1 for value in values if 100 * value / args.supply > limit)
        verdict = "FAIL" if share > limit else "pass"
        failures += verdict == "FAIL"
        print(f"{verdict} {net}: worst drop {1000 * drop:.2f} mV, {share:.3f}% at {row['Instance']}/{row['Terminal']} "
              f"on {row['Layer']} ({float(row['X location']):.2f}, {float(row['Y location']):.2f}) um; "
              f"{over} of {len(values)} pins over the limit")
    if failures:
        print(f"IR RAILS FAIL: {failures} of {len(files)} nets")
        return 1
    print(f"IR RAILS PASS: {len(files)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
