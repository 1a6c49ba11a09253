#!/usr/bin/env python3
import argparse
import pathlib
import sys


def read_session(path):
    entries = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3:
            entries[fields[0]] = fields[3:]
    return entries


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing sessions, slack or clock skew.")
    parser.add_argument("--dir", required=True, help="folder of the sessions' result files")
    parser.add_argument("--check", required=True, choices=["timing", "skew"])
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--skew-mode", default="func")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    args = parser.parse_args()

    title = "FLAT TIMING" if args.check == "timing" else "CLOCK SKEW"
    modes = args.modes.split() if args.check == "timing" else [args.skew_mode]
    corners = args.corners.split()
    failures = []
    if not corners or not modes:
        failures.append("no corners or modes given")

    for mode in modes:
        for corner in corners:
            path = pathlib.Path(args.dir) / f"{mode}_{corner}.result"
            session = f"{mode} {corner}"
            if not path.is_file():
                failures.append(f"{session}: no result, the session did not run")
                continue
            entries = read_session(path)
            if "error" in entries:
                failures.append(f"{session}: could not run: {' '.join(entries['error'])}")
                continue
            if "done" not in entries:
                failures.append(f"{session}: the session ended early")
                continue
            if args.check == "timing":
                for check in ("setup", "hold"):
                    slack, endpoint = float(entries[check][0]), entries[check][1]
                    line = f"{check} {session}: {slack:.1f} ps at {endpoint}"
                    if slack < 0:
                        failures.append(line)
                    else:
                        print(f"pass {line}")
                for check in ("setup", "hold"):
                    if f"{check}_top_only" in entries:
                        slack, endpoint = float(entries[f"{check}_top_only"][0]), entries[f"{check}_top_only"][1]
                        print(f"note {check} {session}: {slack:.1f} ps at {endpoint}, within the top alone, not judged")
                unannotated = int(entries["unannotated"][0])
                if unannotated:
                    failures.append(f"{session}: {unannotated} loaded nets without parasitics")
            else:
                if "skew" not in entries:
                    failures.append(f"{session}: no skew result")
                    continue
                spread, pins, early, early_pin, late, late_pin = entries["skew"][:6]
                line = (f"skew {corner}: {float(spread):.1f} ps over {pins} clock pins, limit {args.skew_limit:g} ps; "
                        f"earliest {float(early):.1f} ps at {early_pin}, latest {float(late):.1f} ps at {late_pin}")
                if "derated_spread" in entries:
                    line += f"; {float(entries['derated_spread'][0]):.1f} ps with derates, not judged"
                if float(spread) > args.skew_limit:
                    failures.append(line)
                else:
                    print(f"pass {line}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{title} FAIL: {len(failures)} failures")
        return 1
    print(f"{title} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
