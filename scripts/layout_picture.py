#!/usr/bin/env python3
import argparse
import base64
import math
import re
import shutil
import struct
import subprocess
import sys
import zlib
from array import array
from pathlib import Path

UNIT_GROUPS = [
    ("dispatch", 0),
    ("transmit", 7),
    ("return", 10),
    ("registers", 14),
]
UNITS = [
    ("u_router_in", "router_in", "#c0392b"),
    ("u_expert_map", "expert_map", "#f08c2e"),
    ("u_lane", "index lanes", "#e8c21c"),
    ("u_index_buffer", "index_buffer", "#8d5a3b"),
    ("u_slot_scan", "slot_scan", "#e377c2"),
    ("u_layout_tx", "layout_tx", "#b0b52a"),
    ("u_assign", "assign", "#8e5cc4"),
    ("u_row_fetch", "row_fetch", "#2f6fc0"),
    ("u_row_staging", "row_staging", "#27b5cc"),
    ("u_link_tx", "link_tx", "#252b7a"),
    ("u_link_rx", "link_rx", "#2e9e3a"),
    ("u_return_buffer", "return_buffer", "#8fd67e"),
    ("u_writeback", "writeback", "#4f6b22"),
    ("u_scoreboard", "scoreboard", "#0f9c8c"),
    ("u_regs", "regs", "#d2a679"),
    ("u_cfg_port", "cfg_port", "#f2a7c8"),
]
NEUTRAL_LABEL = "clock, scan, shared"
NEUTRAL_COLOUR = "#a3a3a3"
NEUTRAL_INSTANCES = ("u_reset_sync", "u_cfg_reset_sync")
NEUTRAL_PREFIXES = ("clkbuf_", "clkload", "scan_en_tree", "scan_in_buffer", "scan_out_buffer")

# a label too wide for its group goes on the named side of it
MACRO_GROUPS = {
    "u_index_buffer": ("index buffer", "center"),
    "u_lane": ("lane tables", "east"),
    "u_slot_scan": ("offset tables", "west"),
    "u_row_staging": ("row staging", "center"),
    "u_return_buffer": ("return buffer", "center"),
    "u_scoreboard": ("scoreboard", "west"),
}

INTERFACES = [
    ("axi_", "AXI"),
    ("link_", "link"),
    ("rtr_", "router"),
    ("rel_", "release"),
    ("cfg_", "register port"),
    ("", "clocks, resets, scan"),
]

SKIP_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")
SKIP_MODEL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
# scan and clock pins and wide nets run across units, so they cast no vote
IGNORED_PINS = {"SI", "SE", "CLK"}
FANOUT_LIMIT = 32

CORE_BACKGROUND = (0xf3, 0xf2, 0xee)
DIE_BACKGROUND = (0xff, 0xff, 0xff)
COVERAGE_GAIN = 1.5

SWAPPED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TOP_INSTANCE = re.compile(r"(u_[A-Za-z0-9_]+?)(?:\\?\[|\.|/|$)")


class InputError(Exception):
    pass


def read_lefs(lef_dir):
    files = sorted(Path(lef_dir).glob("*.lef"))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    macros = {}
    for path in files:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def statements(lines, start):
    text = []
    first = start
    for number, line in enumerate(lines, start):
        stripped = line.strip()
        if not text:
            if not stripped:
                continue
            if stripped.startswith("END "):
                return
            first = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield first, " ".join(text)
            text = []
    if text:
        raise InputError(f"line {first}: statement not closed by ';'")


def read_def(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    design = {"units": 1000, "die": None, "rows": [], "components": [], "pins": [], "nets": []}
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            values = [int(v) for v in re.findall(r"-?\d+", line)]
            xs, ys = values[0::2], values[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW" and len(words) >= 12:
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
            sections[words[0]] = (number, int(words[1]))
    if design["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    if "COMPONENTS" not in sections:
        raise InputError(f"{path}: no COMPONENTS section")

    header, expected = sections["COMPONENTS"]
    for number, text in statements(lines[header + 1:], header + 2):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", text)
        placement = PLACEMENT.search(text) if match else None
        if not placement:
            raise InputError(f"{path} line {number}: component not parsed: {text[:120]}")
        design["components"].append(
            (match.group(1), match.group(2), int(placement.group(2)), int(placement.group(3)), placement.group(4)))
    if len(design["components"]) != expected:
        raise InputError(f"{path}: COMPONENTS declares {expected}, {len(design['components'])} read")

    if "PINS" in sections:
        header, _ = sections["PINS"]
        for number, text in statements(lines[header + 1:], header + 2):
            name = text.split()[1]
            placement = PLACEMENT.search(text)
            if placement and "+ SPECIAL" not in text:
                design["pins"].append((name, int(placement.group(2)), int(placement.group(3))))

    if "NETS" in sections:
        header, _ = sections["NETS"]
        connections = None
        for line in lines[header + 1:]:
            stripped = line.strip()
            if connections is None:
                if stripped.startswith("END NETS"):
                    break
                if not stripped.startswith("- "):
                    continue
                connections = []
                stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
            if connections is not False:
                cut = re.search(r"[+;]", stripped)
                connections.extend(CONNECTION.findall(stripped[:cut.start()] if cut else stripped))
                if cut:
                    design["nets"].append(connections)
                    connections = False
            if stripped.endswith(";"):
                connections = None
    return design


def unit_of(name, prefixes):
    match = TOP_INSTANCE.match(name)
    if not match:
        return None
    token = match.group(1)
    if token in NEUTRAL_INSTANCES:
        return -1
    if token not in prefixes:
        raise InputError(f"no unit colour for top-level instance {token} ({name})")
    return prefixes[token]


def attribute_cells(cells, nets):
    index = {cell["name"]: number for number, cell in enumerate(cells)}
    members = []
    for net in nets:
        ids = [index[inst] for inst, pin in net if pin not in IGNORED_PINS and inst in index]
        if 1 < len(ids) <= FANOUT_LIMIT:
            members.append(ids)
    nets_of = [[] for _ in cells]
    for net_id, ids in enumerate(members):
        for cell_id in ids:
            nets_of[cell_id].append(net_id)

    labels = [cell["unit"] for cell in cells]
    frontier = {cell_id for cell_id, label in enumerate(labels) if label is None}
    while frontier:
        assigned = {}
        for cell_id in frontier:
            votes = {}
            for net_id in nets_of[cell_id]:
                ids = members[net_id]
                weight = 1.0 / (len(ids) - 1)
                for other in ids:
                    label = labels[other]
                    if other != cell_id and label is not None and label >= 0:
                        votes[label] = votes.get(label, 0.0) + weight
            if votes:
                assigned[cell_id] = max(sorted(votes), key=lambda label: votes[label])
        if not assigned:
            break
        frontier = set()
        for cell_id, label in assigned.items():
            labels[cell_id] = label
            for net_id in nets_of[cell_id]:
                frontier.update(other for other in members[net_id] if labels[other] is None)
    return [-1 if label is None else label for label in labels]


def hex_colour(text):
    return tuple(int(text[i:i + 2], 16) for i in (1, 3, 5))


def png_bytes(width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    stride = width * 3
    raw = b"".join(b"\x00" + pixels[row * stride:(row + 1) * stride] for row in range(height))
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


# cells are narrower than a pixel, so each pixel takes the area-weighted colour of the cells over it
def raster_field(cells, colours, die, core, scale, units):
    x_low, y_low, x_high, y_high = die
    width = math.ceil((x_high - x_low) / units * scale)
    height = math.ceil((y_high - y_low) / units * scale)
    red, green, blue, cover = (array("d", bytes(8 * width * height)) for _ in range(4))
    for cell in cells:
        if cell["spare"]:
            continue
        r, g, b = colours[cell["label"]]
        left = (cell["x"] - x_low) / units * scale
        right = left + cell["w"] * scale
        top = (y_high - cell["y"]) / units * scale - cell["h"] * scale
        bottom = top + cell["h"] * scale
        for row in range(max(0, int(top)), min(height, math.ceil(bottom))):
            span_y = min(bottom, row + 1) - max(top, row)
            base = row * width
            for column in range(max(0, int(left)), min(width, math.ceil(right))):
                area = (min(right, column + 1) - max(left, column)) * span_y
                red[base + column] += r * area
                green[base + column] += g * area
                blue[base + column] += b * area
                cover[base + column] += area

    core_left = (core[0] - x_low) / units * scale
    core_right = (core[2] - x_low) / units * scale
    core_top = (y_high - core[3]) / units * scale
    core_bottom = (y_high - core[1]) / units * scale
    pixels = bytearray(3 * width * height)
    for row in range(height):
        in_rows = core_top <= row + 0.5 <= core_bottom
        for column in range(width):
            inside = in_rows and core_left <= column + 0.5 <= core_right
            background = CORE_BACKGROUND if inside else DIE_BACKGROUND
            at = row * width + column
            area = cover[at]
            offset = 3 * at
            if area <= 0:
                pixels[offset:offset + 3] = bytes(background)
                continue
            alpha = min(1.0, area * COVERAGE_GAIN)
            mean = (red[at] / area, green[at] / area, blue[at] / area)
            pixels[offset:offset + 3] = bytes(
                round(background[i] * (1 - alpha) + mean[i] * alpha) for i in range(3))
    return width, height, png_bytes(width, height, bytes(pixels))


def macro_fill(unit):
    if unit is None or unit < 0:
        return "#ffffff"
    colour = hex_colour(UNITS[unit][2])
    return "#" + "".join(f"{round(255 - 0.22 * (255 - channel)):02x}" for channel in colour)


def text_width(text, size):
    return 0.6 * size * len(text)


def svg_text(x, y, text, size, anchor="start", weight="normal", fill="#202020"):
    return (f'<text x="{x:.1f}" y="{y:.1f}" font-family="DejaVu Sans" font-size="{size:.1f}" '
            f'font-weight="{weight}" text-anchor="{anchor}" fill="{fill}">{text}</text>')


def svg_rect(x, y, width, height, fill="none", stroke=None, stroke_width=1.0, opacity=1.0):
    # the converter draws no stroke unless stroke-opacity is given, and paints fill="none" black
    # once fill-opacity is set
    line = f' stroke="{stroke}" stroke-width="{stroke_width:.2f}" stroke-opacity="1"' if stroke else ""
    paint = 'fill="none"' if fill == "none" else f'fill="{fill}" fill-opacity="{opacity}"'
    return f'<rect x="{x:.2f}" y="{y:.2f}" width="{width:.2f}" height="{height:.2f}" {paint}{line}/>'


def labelled_box(x, y, lines, size):
    width = max(text_width(line, size) for line in lines) + 0.6 * size
    height = len(lines) * size * 1.15 + 0.35 * size
    parts = [svg_rect(x - width / 2, y - height / 2, width, height, fill="#ffffff", opacity=0.85)]
    first = y - height / 2 + 0.3 * size + 0.85 * size
    for number, line in enumerate(lines):
        parts.append(svg_text(x, first + number * size * 1.15, line, size, "middle", "bold"))
    return parts


def build_svg(design, cells, macros, counts, spares, factor):
    units = design["units"]
    x_low, y_low, x_high, y_high = design["die"]
    die_width = (x_high - x_low) / units
    die_height = (y_high - y_low) / units
    scale = min(392 / die_width, 622 / die_height) * factor
    margin_x, margin_y = 34 * factor, 28 * factor
    legend_x = margin_x * 2 + die_width * scale + 8 * factor
    canvas_width = round(600 * factor)
    canvas_height = round(margin_y * 2 + die_height * scale)

    def px(x):
        return margin_x + (x - x_low) / units * scale

    def py(y):
        return margin_y + (y_high - y) / units * scale

    rows = design["rows"]
    core = design["die"]
    heights = sorted({row[1] for row in rows})
    if len(heights) > 1:
        pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        core = (min(row[0] for row in rows), heights[0],
                max(row[0] + row[2] * row[4] for row in rows), heights[-1] + pitch)
    colours = {label: hex_colour(colour) for label, (_, _, colour) in enumerate(UNITS)}
    colours[-1] = hex_colour(NEUTRAL_COLOUR)
    field_width, field_height, field = raster_field(cells, colours, design["die"], core, scale, units)

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" '
           f'width="{canvas_width}" height="{canvas_height}">',
           svg_rect(0, 0, canvas_width, canvas_height, fill="#ffffff")]
    svg.append(f'<image x="{margin_x:.2f}" y="{margin_y:.2f}" width="{field_width}" height="{field_height}" '
               f'xlink:href="data:image/png;base64,{base64.b64encode(field).decode()}"/>')
    svg.append(svg_rect(px(core[0]), py(core[3]), (core[2] - core[0]) / units * scale,
                        (core[3] - core[1]) / units * scale, stroke="#9a9a9a", stroke_width=0.6 * factor))
    svg.append(svg_rect(margin_x, margin_y, die_width * scale, die_height * scale,
                        stroke="#303030", stroke_width=1.2 * factor))

    groups = {}
    for macro in macros:
        left, top = px(macro["x"]), py(macro["y"]) - macro["h"] * scale
        svg.append(svg_rect(left, top, macro["w"] * scale, macro["h"] * scale, fill=macro_fill(macro["unit"]),
                            stroke="#3a3a3a", stroke_width=0.8 * factor))
        if macro["group"]:
            box = groups.setdefault(macro["group"], [left, top, left, top])
            box[0], box[1] = min(box[0], left), min(box[1], top)
            box[2], box[3] = max(box[2], left + macro["w"] * scale), max(box[3], top + macro["h"] * scale)
    label_size = 9 * factor
    for (name, side), (left, top, right, bottom) in groups.items():
        words = name.split()
        lines = [name] if text_width(name, label_size) < right - left or len(words) == 1 else words
        half = (max(text_width(line, label_size) for line in lines) + 0.6 * label_size) / 2
        x = (left + right) / 2
        if 2 * half > right - left and side == "west":
            x = left - half
        elif 2 * half > right - left and side == "east":
            x = right + half
        svg.extend(labelled_box(x, (top + bottom) / 2, lines, label_size))

    svg.extend(port_marks(design, px, py, margin_x, margin_y, die_width * scale, die_height * scale, factor))

    for x, y in spares:
        cx, cy, size = px(x), py(y), 2.8 * factor
        svg.append(f'<path d="M{cx:.2f} {cy - size:.2f} L{cx + size:.2f} {cy:.2f} L{cx:.2f} {cy + size:.2f} '
                   f'L{cx - size:.2f} {cy:.2f} Z" fill="#000000" stroke="#ffffff" '
                   f'stroke-width="{0.5 * factor:.2f}" stroke-opacity="1"/>')

    size, step = 10 * factor, 14 * factor
    y = margin_y + 8 * factor
    headings = {first: heading for heading, first in UNIT_GROUPS}
    entries = [(label, colour) for _, label, colour in UNITS] + [(NEUTRAL_LABEL, NEUTRAL_COLOUR)]
    for number, (label, colour) in enumerate(entries):
        if number in headings:
            svg.append(svg_text(legend_x, y, headings[number], size, weight="bold", fill="#505050"))
            y += step
        elif number == len(UNITS):
            y += 0.4 * step
        svg.append(svg_rect(legend_x + 0.4 * size, y - 0.8 * size, 0.9 * size, 0.9 * size, fill=colour))
        svg.append(svg_text(legend_x + 1.7 * size, y, label, size))
        y += step
    y += 0.4 * step
    svg.append(svg_rect(legend_x + 0.4 * size, y - 0.8 * size, 0.9 * size, 0.9 * size, fill="#ffffff",
                        stroke="#3a3a3a", stroke_width=0.8 * factor))
    svg.append(svg_text(legend_x + 1.7 * size, y, "SRAM macro", size))
    if spares:
        y += step
        cx, cy, half = legend_x + 0.85 * size, y - 0.35 * size, 0.45 * size
        svg.append(f'<path d="M{cx:.2f} {cy - half:.2f} L{cx + half:.2f} {cy:.2f} L{cx:.2f} {cy + half:.2f} '
                   f'L{cx - half:.2f} {cy:.2f} Z" fill="#000000"/>')
        svg.append(svg_text(legend_x + 1.7 * size, y, f"spare cell ({len(spares)})", size))
    y += 1.6 * step
    svg.append(svg_text(legend_x, y, design["name"], 9 * factor, fill="#606060"))
    svg.append(svg_text(legend_x, y + 12 * factor, f"die {die_width:.1f} x {die_height:.1f} um",
                        9 * factor, fill="#606060"))
    svg.append("</svg>")
    return "\n".join(svg)


def port_marks(design, px, py, margin_x, margin_y, width, height, factor):
    spans = {}
    for name, x, y in design["pins"]:
        interface = next(label for prefix, label in INTERFACES if name.startswith(prefix))
        cx, cy = px(x), py(y)
        distances = {"west": cx - margin_x, "east": margin_x + width - cx,
                     "north": cy - margin_y, "south": margin_y + height - cy}
        edge = min(distances, key=distances.get)
        along = cy if edge in ("west", "east") else cx
        span = spans.setdefault((edge, interface), [along, along])
        span[0], span[1] = min(span[0], along), max(span[1], along)

    # interleaved interfaces on one edge share a bar and a label
    merged = []
    for (edge, interface), (low, high) in sorted(spans.items(), key=lambda item: (item[0][0], item[1][0])):
        if merged and merged[-1][0] == edge and low <= merged[-1][3]:
            merged[-1][1].append(interface)
            merged[-1][1].sort(key=[label for _, label in INTERFACES].index)
            merged[-1][3] = max(merged[-1][3], high)
        else:
            merged.append([edge, [interface], low, high])

    parts = []
    size, bar, gap = 10 * factor, 3 * factor, 1 * factor
    for edge, names, low, high in merged:
        middle, length = (low + high) / 2, max(high - low, 1)
        label = ", ".join(names)
        if edge in ("west", "east"):
            x = margin_x - bar - gap if edge == "west" else margin_x + width + gap
            parts.append(svg_rect(x, low, bar, length, fill="#505050"))
            centre = margin_x / 2 if edge == "west" else margin_x * 1.5 + width
            for number, line in enumerate(names):
                parts.append(svg_text(centre, middle + (number - len(names) / 2 + 0.8) * size, line, size,
                                      "middle", "bold"))
        else:
            y = margin_y - bar - gap if edge == "north" else margin_y + height + gap
            parts.append(svg_rect(low, y, length, bar, fill="#505050"))
            baseline = y - 4 * factor if edge == "north" else y + bar + 11 * factor
            parts.append(svg_text(middle, baseline, label, size, "middle", "bold"))
    return parts


def convert(svg_path, png_path):
    magick = shutil.which("magick")
    if not magick:
        raise InputError("magick not found on PATH")
    result = subprocess.run([magick, str(svg_path), "-depth", "8", "-strip", str(png_path)], capture_output=True, text=True)
    if result.returncode != 0 or not Path(png_path).is_file():
        raise InputError(f"magick failed on {svg_path}: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description="layout picture with cells coloured by top-level unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True, help="PNG about 600 pixels wide")
    parser.add_argument("--large", help="second PNG at three times the size")
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.lef_dir):
            if not Path(path).exists():
                raise InputError(f"{path}: not found")
        library = read_lefs(args.lef_dir)
        design = read_def(args.def_file)
        design["name"] = Path(args.def_file).name

        prefixes = {prefix: number for number, (prefix, _, _) in enumerate(UNITS)}
        cells, macros, spares = [], [], []
        units = design["units"]
        for name, model, x, y, orient in design["components"]:
            if model not in library or library[model]["size"] is None:
                raise InputError(f"{name}: no LEF size for {model}")
            entry = library[model]
            if entry["class"].startswith(SKIP_CLASSES) or SKIP_MODEL.match(model):
                continue
            width, height = entry["size"]
            if orient in SWAPPED:
                width, height = height, width
            if entry["class"].startswith(("BLOCK", "RING")):
                match = TOP_INSTANCE.match(name)
                macros.append({"x": x, "y": y, "w": width, "h": height, "unit": unit_of(name, prefixes),
                               "group": MACRO_GROUPS.get(match.group(1)) if match else None})
            spare = name.startswith("spare_")
            if spare:
                spares.append((x + width * units / 2, y + height * units / 2))
            unit = -1 if spare or name.startswith(NEUTRAL_PREFIXES) else unit_of(name, prefixes)
            cells.append({"name": name, "x": x, "y": y, "w": width, "h": height, "unit": unit, "spare": spare,
                          "macro": entry["class"].startswith(("BLOCK", "RING"))})

        labels = attribute_cells(cells, design["nets"])
        counts, named = {}, 0
        for cell, label in zip(cells, labels):
            cell["label"] = label
            if not cell["macro"] and not cell["spare"]:
                counts[label] = counts.get(label, 0) + 1
                named += cell["unit"] is not None
        drawn = [cell for cell in cells if not cell["macro"]]

        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        targets = [(out, 1)] + ([(Path(args.large), 3)] if args.large else [])
        for png_path, factor in targets:
            svg_path = png_path.with_suffix(".svg")
            svg_path.write_text(build_svg(design, drawn, macros, counts, spares, factor))
            convert(svg_path, png_path)
            print(f"wrote {png_path}")
    except (InputError, OSError, ValueError) as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1

    total = sum(counts.values())
    print(f"{total} logic cells drawn ({named} known by name, {total - named} by their nets), "
          f"{len(macros)} macros, {len(spares)} spare cells")
    for number, (_, label, _) in enumerate(UNITS):
        print(f"  {label:<21} {counts.get(number, 0):>7}")
    print(f"  {NEUTRAL_LABEL:<21} {counts.get(-1, 0):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
