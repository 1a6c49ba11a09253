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
    parser.add_argument("--goal", type=float, help="percent that each net must stay within after an ECO")
    parser.add_argument("--before", action="append", default=[], metavar="NET=MV",
                        help="a net's worst drop before the ECO, which the run must fall below")
    args = parser.parse_args()

    before = {}
    for item in args.before:
        net, _, value = item.partition("=")
        try:
            before[net] = float(value)
        except ValueError:
            print(f"FAIL --before {item} is no NET=MV")
            print("IR RAILS FAIL: could not run")
            return 2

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
    nets = {path.name[: -len(".voltage.csv")] for path in files}
    for net in sorted(set(before) - nets):
        print(f"FAIL {net}: a figure before the ECO is given, but the run has no voltages of it")
        failures += 1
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
        if args.goal is not None:
            verdict = "FAIL" if share > args.goal else "pass"
            failures += verdict == "FAIL"
            print(f"{verdict} {net}: {share:.3f}% against the ECO's goal of {args.goal:g}%")
        if net in before:
            verdict = "FAIL" if 1000 * drop >= before[net] else "pass"
            failures += verdict == "FAIL"
            print(f"{verdict} {net}: {before[net]:.2f} mV before the ECO, {1000 * drop:.2f} mV after")
        elif before:
            print(f"FAIL {net}: no figure before the ECO is given")
            failures += 1
    if failures:
        print(f"IR RAILS FAIL: {failures} failed items over {len(files)} nets")
        return 1
    print(f"IR RAILS PASS: {len(files)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
