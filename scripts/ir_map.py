#!/usr/bin/env python3
import argparse
import csv
import pathlib
import shutil
import subprocess
import sys
import tomllib

import numpy

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
FONT = "DejaVu-Sans"

# Dark blue to yellow up to the limit, then red to white past it.
RAMP = ((0.0, (20, 30, 110)), (0.3, (30, 120, 200)), (0.55, (40, 180, 120)), (0.8, (240, 220, 40)),
        (0.9, (230, 60, 30)), (1.0, (255, 235, 235)))
EMPTY = (90, 90, 90)
MARK = (255, 0, 255)


def read_pins(path, nominal):
    names, points, drops = [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        missing = [name for name in COLUMNS if name not in (header or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for row in reader:
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields for {len(header)} columns")
                x, y, volts = (float(row[index[column]]) for column in (3, 4, 5))
            except ValueError as error:
                raise ValueError(f"{path} line {reader.line_num} cannot be read ({error}): {row}")
            names.append(f"{row[index[0]]}/{row[index[1]]} {row[index[2]]}")
            points.append((x, y))
            drops.append(abs(volts - nominal))
    if not drops:
        raise ValueError(f"{path} holds no pins")
    return names, numpy.array(points), numpy.array(drops)


def die_outline(run, points):
    layout = pathlib.Path(run, "layout", "final.def")
    if layout.exists():
        units = 1000.0
        with open(layout) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                if words[:1] == ["DIEAREA"]:
                    numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                    return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])
                if words[:1] in (["COMPONENTS"], ["END"]):
                    break
    print(f"note: no DIEAREA in {layout}, the map spans the pins")
    return (*points.min(axis=0), *points.max(axis=0))


# Greedy: the worst pin left opens a cluster, which takes every pin within the
# radius. The region is the box of its pins that reach 90% of its peak.
def clusters(points, drops, radius, count):
    left = numpy.ones(len(drops), bool)
    order = numpy.argsort(-drops)
    found = []
    for pin in order:
        if len(found) == count:
            break
        if not left[pin]:
            continue
        near = left & (numpy.hypot(*(points - points[pin]).T) <= radius)
        strong = near & (drops >= 0.9 * drops[pin])
        box = (*points[strong].min(axis=0), *points[strong].max(axis=0))
        found.append((pin, int(near.sum()), int(strong.sum()), box))
        left &= ~near
    return found


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = []
    for channel in range(3):
        stops = [stop for stop, _ in RAMP]
        values = [rgb[channel] for _, rgb in RAMP]
        channels.append(numpy.interp(fraction, stops, values))
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def draw(path, title, outline, points, drops, found, limit_volts, bin_um):
    x0, y0, x1, y1 = outline
    columns = max(1, int(numpy.ceil((x1 - x0) / bin_um)))
    rows = max(1, int(numpy.ceil((y1 - y0) / bin_um)))
    worst = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((points[:, 0] - x0) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((y1 - points[:, 1]) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), drops)

    # The limit sits at 80% of the scale, or lower when the worst pin is past 1.25 limits.
    top = max(1.25 * limit_volts, drops.max())
    limit_at = limit_volts / top
    stretch = numpy.where(worst / top <= limit_at, worst / top * 0.8 / limit_at,
                          0.8 + (worst / top - limit_at) * 0.2 / max(1e-12, 1 - limit_at))
    picture = colour(stretch)
    picture[worst < 0] = EMPTY

    for pin, *_ in found:
        centre_row, centre_column = row[pin], column[pin]
        ring = max(4, int(2.5 / bin_um))
        for angle in numpy.linspace(0, 2 * numpy.pi, 8 * ring, endpoint=False):
            r = int(round(centre_row + ring * numpy.sin(angle)))
            c = int(round(centre_column + ring * numpy.cos(angle)))
            if 0 <= r < rows and 0 <= c < columns:
                picture[r, c] = MARK

    # Canvas: title band, map, colour bar with its own label column.
    margin, band, bar_width, label_width = 10, 40, 24, 150
    height = max(rows, 300) + band + 2 * margin
    width = max(columns + bar_width + label_width + 3 * margin, 440)
    canvas = numpy.full((height, width, 3), 255, numpy.uint8)
    canvas[band + margin:band + margin + rows, margin:margin + columns] = picture
    bar_top, bar_bottom = band + margin, band + margin + max(rows, 300) - 1
    bar_left = 2 * margin + columns
    levels = numpy.linspace(1.0, 0.0, bar_bottom - bar_top + 1)
    canvas[bar_top:bar_bottom + 1, bar_left:bar_left + bar_width] = colour(levels)[:, None, :]
    limit_row = bar_top + int(round((1 - 0.8) * (bar_bottom - bar_top)))
    canvas[limit_row - 1:limit_row + 2, bar_left - 4:bar_left + bar_width + 4] = 0

    labels = [(margin, 16, title),
              (margin, 34, f"{x1 - x0:.2f} x {y1 - y0:.2f} um, worst pin in {bin_um:.2f} um bins"),
              (bar_left + bar_width + 6, limit_row + 5, f"limit {1000 * limit_volts:.2f} mV"),
              (bar_left + bar_width + 6, bar_top + 10, f"{1000 * top:.2f} mV"),
              (bar_left + bar_width + 6, bar_bottom, "0 mV")]
    for number, (pin, *_) in enumerate(found, 1):
        labels.append((margin + column[pin] + max(4, int(2.5 / bin_um)) + 2, band + margin + row[pin] + 4, str(number)))

    if shutil.which("convert") is None:
        raise OSError("ImageMagick's convert is not on PATH")
    command = ["convert", "ppm:-", "-font", FONT, "-pointsize", "12", "-fill", "black"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    command += ["-strip", f"png:{path}"]
    header = f"P6 {width} {height} 255\n".encode()
    subprocess.run(command, input=header + canvas.tobytes(), check=True)


def main():
    parser = argparse.ArgumentParser(description="Drop map and worst places of one supply net from a sign-off run's ir output.")
    parser.add_argument("--run", required=True, help="the run's --out folder")
    parser.add_argument("--net", required=True, help="supply net, as in ir/NET.voltage.csv")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the power corner (ASAP7 typical)")
    parser.add_argument("--out", help="PNG to write; no picture without it")
    parser.add_argument("--bin", type=float, help="bin size in um (default: 1/1000 of the longer side)")
    parser.add_argument("--radius", type=float, default=10.0, help="cluster radius in um")
    parser.add_argument("--clusters", type=int, default=5)
    args = parser.parse_args()

    try:
        limit = float(tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"])
        nominal = 0.0 if args.net.upper().startswith(("VSS", "GND")) else args.supply
        source = pathlib.Path(args.run, "ir", f"{args.net}.voltage.csv")
        names, points, drops = read_pins(source, nominal)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"IR MAP FAIL: {error}")
        return 1

    outline = die_outline(args.run, points)
    limit_volts = args.supply * limit / 100
    worst = drops.max()
    found = clusters(points, drops, args.radius, args.clusters)
    print(f"{source}: {len(drops)} pins, worst {1000 * worst:.2f} mV ({100 * worst / args.supply:.3f}%), "
          f"limit {1000 * limit_volts:.2f} mV ({limit:g}%), {int((drops > limit_volts).sum())} pins over it")
    print(f"{'':>2} {'drop mV':>8} {'%':>6}  {'x um':>7} {'y um':>7}  {'pins':>5} {'>=90%':>5}  {'region x0..x1, y0..y1 um':<30} worst pin")
    for number, (pin, near, strong, box) in enumerate(found, 1):
        region = f"{box[0]:.2f}..{box[2]:.2f}, {box[1]:.2f}..{box[3]:.2f}"
        print(f"{number:>2} {1000 * drops[pin]:8.2f} {100 * drops[pin] / args.supply:6.3f}  "
              f"{points[pin][0]:7.2f} {points[pin][1]:7.2f}  {near:5d} {strong:5d}  {region:<30} {names[pin]}")

    if args.out:
        bin_um = args.bin or max(outline[2] - outline[0], outline[3] - outline[1]) / 1000
        title = f"{pathlib.Path(args.run).name} {args.net}: worst {1000 * worst:.2f} mV ({100 * worst / args.supply:.3f}%)"
        try:
            pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            draw(args.out, title, outline, points, drops, found, limit_volts, bin_um)
        except (OSError, subprocess.CalledProcessError) as error:
            print(f"IR MAP FAIL: no picture: {error}")
            return 1
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
