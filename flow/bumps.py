#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()
    die = [int(value) / units for value in corners]

    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    net = None
    segment = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in section.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        for layer, width, x1, y1, x2, y2 in segment.findall(line):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.setdefault(net, []).append(
                (layer, int(width) / units, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return die, straps


def lattice(die, pitch, shift, offset):
    # one rail's bumps, centred on the die, moved by the block's offset and shifted by a share of the pitch
    center_x = (die[0] + die[2]) / 2 + offset[0] + shift
    center_y = (die[1] + die[3]) / 2 + offset[1] + shift
    low_x = center_x - pitch * int((center_x - die[0]) // pitch)
    low_y = center_y - pitch * int((center_y - die[1]) // pitch)
    x = low_x
    while x <= die[2]:
        y = low_y
        while y <= die[3]:
            yield x, y
            y += pitch
        x += pitch


def landing(bump, straps, layer, window, step):
    # points every step along each strap of the rail that crosses the bump's window
    half = window / 2
    bump_x, bump_y = bump
    points = []
    for strap_layer, width, x1, y1, x2, y2 in straps:
        if strap_layer != layer:
            continue
        vertical = x1 == x2
        across, along_low, along_high = (x1, min(y1, y2), max(y1, y2)) if vertical else (y1, min(x1, x2), max(x1, x2))
        center_across, center_along = (bump_x, bump_y) if vertical else (bump_y, bump_x)
        if abs(across - center_across) > half:
            continue
        low = max(center_along - half, along_low + width / 2)
        high = min(center_along + half, along_high - width / 2)
        count = int((high - low) // step) if high >= low else -1
        for index in range(count + 1):
            along = low + index * step
            points.append((round(across, 3), round(along, 3)) if vertical else (round(along, 3), round(across, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="supply sources where the bumps land on the top straps")
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--window", type=float, default=20.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--offset", type=float, nargs=2, default=[0.0, 0.0], metavar=("X", "Y"),
                        help="the lattice's offset from the die centre (um)")
    parser.add_argument("--vsrc", help="folder for each rail's sources as the grid analysis reads them")
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    lines = [f"# supply sources from {arguments.def_file}, written by flow/bumps.py", "[power]"]
    summary = []
    failed = False
    for net, shift in ((arguments.power, 0.0), (arguments.ground, arguments.pitch / 2)):
        if not any(strap[0] == arguments.layer for strap in straps.get(net, [])):
            print(f"bumps: {net} has no {arguments.layer} straps in {arguments.def_file}", file=sys.stderr)
            failed = True
            continue
        bumps = 0
        points = []
        windows = []
        for bump in lattice(die, arguments.pitch, shift, arguments.offset):
            landed = landing(bump, straps[net], arguments.layer, arguments.window, arguments.step)
            if landed:
                bumps += 1
                points.extend(landed)
                windows.append(bump)
            elif die[0] + arguments.window / 2 <= bump[0] <= die[2] - arguments.window / 2 \
                    and die[1] + arguments.window / 2 <= bump[1] <= die[3] - arguments.window / 2:
                print(f"bumps: the {net} bump at ({bump[0]:.1f}, {bump[1]:.1f}) lands on no strap", file=sys.stderr)
                failed = True
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{arguments.layer}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
        summary.append(f"{net}: {bumps} bumps, {len(points)} source points")
        if arguments.vsrc:
            volts = arguments.supply if net == arguments.power else 0.0
            with open(f"{arguments.vsrc}/{net}.vsrc", "w") as vsrc:
                vsrc.writelines(f"{x:.3f},{y:.3f},{arguments.window:g},{volts:g}\n" for x, y in windows)
    if failed:
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("bumps: " + ", ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
