#!/usr/bin/env python3
import argparse
import base64
import re
import sys
import tomllib
from pathlib import Path

import numpy as np
import pandas as pd

from layout_picture import InputError, convert, png_bytes, svg_rect, svg_text

# white at no drop through yellow and red to dark red at the limit; above it, violet
STOPS = [(0.0, (255, 255, 255)), (0.35, (255, 236, 140)), (0.7, (240, 120, 40)), (1.0, (150, 20, 20))]
OVER = (120, 40, 160)
RAILS = {"VDD": "#2050c0", "VSS": "#108040"}


def colour(share):
    if share > 1.0:
        return OVER
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(first, second))
    return STOPS[-1][1]


def read_layout(def_file, lef_dir):
    text = Path(def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    sizes = {}
    for lef in Path(lef_dir).glob("fake*.lef"):
        found = re.search(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.M | re.S)
        if found:
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                                 section):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            macros.append((name.replace("\\", ""), int(x) / units, int(y) / units, width, height))
    if not macros:
        raise InputError(f"no macro of {lef_dir} in {def_file}")
    return die, macros


def main():
    parser = argparse.ArgumentParser(description="static drop maps of both rails with the supply sources")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--bumps", required=True, help="the configuration's supply sources")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        die, macros = read_layout(arguments.def_file, arguments.lef_dir)
        sources = tomllib.load(open(arguments.bumps, "rb"))["power"]["sources"]
        step = 0.75
        columns = int(np.ceil((die[2] - die[0]) / step))
        rows = int(np.ceil((die[3] - die[1]) / step))
        scale = 1.1
        gap = 30
        top = 56
        panel_width = columns * scale
        panel_height = rows * scale
        canvas_width = 2 * panel_width + 3 * gap
        canvas_height = panel_height + top + 75
        limit_volts = arguments.supply * arguments.limit / 100
        parts = [f'<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" '
                 f'width="{canvas_width:.0f}" height="{canvas_height:.0f}">',
                 svg_rect(0, 0, canvas_width, canvas_height, fill="#ffffff")]
        if arguments.title:
            parts.append(svg_text(gap, 24, arguments.title, 15, weight="bold"))
        for panel, rail in enumerate(("VDD", "VSS")):
            table = pd.read_csv(f"{arguments.ir}/{rail}.voltage.csv")
            if table.shape[1] != 6 or table.empty:
                raise InputError(f"{arguments.ir}/{rail}.voltage.csv is not a voltage table")
            table.columns = ["instance", "terminal", "layer", "x", "y", "volts"]
            if table.isna().any().any():
                raise InputError(f"unparsed lines in {arguments.ir}/{rail}.voltage.csv")
            drop = table.volts.values if rail == "VSS" else arguments.supply - table.volts.values
            column = np.clip(((table.x.values - die[0]) / step).astype(int), 0, columns - 1)
            row = np.clip(((die[3] - table.y.values) / step).astype(int), 0, rows - 1)
            worst = np.full(rows * columns, -1.0)
            np.maximum.at(worst, row * columns + column, drop)
            pixels = bytearray(3 * rows * columns)
            for at, value in enumerate(worst):
                pixels[3 * at:3 * at + 3] = bytes((235, 235, 235) if value < 0 else colour(value / limit_volts))
            image = base64.b64encode(png_bytes(columns, rows, bytes(pixels))).decode()
            left = gap + panel * (panel_width + gap)

            def px(x):
                return left + (x - die[0]) / step * scale

            def py(y):
                return top + (die[3] - y) / step * scale

            parts.append(f'<image x="{left:.1f}" y="{top:.1f}" width="{panel_width:.1f}" height="{panel_height:.1f}" '
                         f'preserveAspectRatio="none" image-rendering="optimizeSpeed" '
                         f'xlink:href="data:image/png;base64,{image}"/>')
            # a macro takes the colour of its own supply pin
            macro_drop = dict(zip(table.instance.str.replace("\\", "", regex=False), drop))
            for name, x, y, width, height in macros:
                fill = "#%02x%02x%02x" % colour(macro_drop[name] / limit_volts) if name in macro_drop else "#ebebeb"
                parts.append(svg_rect(px(x), py(y + height), width / step * scale, height / step * scale,
                                      fill=fill, stroke="#606060", stroke_width=0.6))
            for other, points in sources.items():
                for _, x, y in points:
                    parts.append(svg_rect(px(x) - 1.2, py(y) - 1.2, 2.4, 2.4, fill=RAILS[other]))
            parts.append(svg_rect(left, top, panel_width, panel_height, stroke="#202020", stroke_width=1.0))
            at = int(np.argmax(drop))
            x, y = px(table.x.values[at]), py(table.y.values[at])
            parts.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="7" fill="none" stroke="#000000" stroke-width="2" '
                         f'stroke-opacity="1"/>')
            parts.append(svg_text(left, top - 10, f"{rail}: worst {drop[at] * 1e3:.1f} mV "
                                  f"({drop[at] / arguments.supply * 100:.2f}%) at ({table.x.values[at]:.1f}, "
                                  f"{table.y.values[at]:.1f})", 11, weight="bold", fill=RAILS[rail]))
        legend_y = top + panel_height + 20
        for index in range(101):
            share = index / 100 * 1.1
            parts.append(svg_rect(gap + index * 3, legend_y, 3.2, 12, fill="#%02x%02x%02x" % colour(share)))
        parts.append(svg_text(gap, legend_y + 28, "0", 11))
        parts.append(svg_text(gap + 100 / 1.1 * 3, legend_y + 28, f"{arguments.limit:g}% ({limit_volts * 1e3:.1f} mV)",
                              11, "middle"))
        parts.append(svg_text(gap + 320, legend_y + 10, "cells: highest pin drop in each 0.75 um square", 11))
        parts.append(svg_text(gap + 320, legend_y + 25, "macros: their own pin; circle: worst pin", 11))
        parts.append(svg_text(gap + 320, legend_y + 40, "dots: supply sources, blue VDD, green VSS", 11))
        parts.append("</svg>")
        svg_path = Path(arguments.out).with_suffix(".svg")
        svg_path.write_text("\n".join(parts))
        convert(svg_path, arguments.out)
    except (InputError, OSError, KeyError, ValueError, pd.errors.ParserError, pd.errors.EmptyDataError) as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 1
    print(f"drop_map: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
