#!/usr/bin/env python3
import argparse
import glob
import gzip
import heapq
import re
import sys
import tomllib

import numpy as np
import pandas as pd

UPPER = ["M4", "M5", "M6", "M7"]
PARTS = [("M4", "macro pins (M4)"), ("M4-M5", "V4"), ("M5", "M5"), ("M5-M6", "V5"), ("M6", "M6"),
         ("M6-M7", "V6"), ("M7", "M7")]


def fail(message):
    print(f"drop_split: {message}", file=sys.stderr)
    sys.exit(1)


def sheet_resistance(platform):
    # the platform's per-micron figures are for a wire of the layer's least width
    tech = open(glob.glob(f"{platform}/lef/asap7_tech_*.lef")[0]).read()
    least = {}
    for layer, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", tech, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if width:
            least[layer] = float(width.group(1))
    wires, cuts = {}, {}
    for kind, layer, value in re.findall(r"set_layer_rc -(layer|via) (\w+) -resistance ([\d.Ee+-]+)",
                                         open(f"{platform}/setRC.tcl").read()):
        if kind == "layer":
            wires[layer] = float(value) * 1e3 * least[layer]
        else:
            cuts[layer] = float(value) * 1e3
    return wires, cuts


def technology_vias(platform):
    vias = {}
    tech = open(glob.glob(f"{platform}/lef/asap7_tech_*.lef")[0]).read()
    for name, body in re.findall(r"^VIA (\w+) .*?\n(.*?)^END \1", tech, re.M | re.S):
        cut = re.search(r"LAYER V(\d) ;\n((?:\s*RECT .*\n)+)", body)
        if cut:
            vias[name] = (int(cut.group(1)), cut.group(2).count("RECT"))
    return vias


def read_def(path, net, vias):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nVIAS"):text.index("\nEND VIAS")]
    for name, body in re.findall(r"- (\S+)(.*?);", section, re.S):
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        level = int(re.search(r"\bV(\d)\b", body).group(1))
        vias[name] = (level, int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else len(re.findall(r"RECT V\d", body)))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                                 section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    start = re.search(rf"^\s*- {net} ", section, re.M)
    if not start:
        fail(f"{net} is not a special net of {path}")
    end = section.find("\n    - ", start.end())
    body = section[start.end():end if end > 0 else len(section)]
    widths = {}
    for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d) ([1-9]\d*) \+ SHAPE STRIPE", body):
        widths.setdefault(layer, set()).add(int(width) / units)
    placed = []
    for x, y, via in re.findall(r"(?:ROUTED|NEW) M\d \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\w+)\s", body):
        if via in vias:
            placed.append((vias[via][0], int(x) / units, int(y) / units, vias[via][1]))
    return components, widths, placed


def macro_sizes(platform, masters, net):
    sizes = {}
    for master in masters:
        files = glob.glob(f"{platform}/lef/{master}.lef")
        if not files:
            continue
        text = open(files[0]).read()
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
        pin = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S)
        bars = {round(min(float(x2) - float(x1), float(y2) - float(y1)), 4)
                for x1, y1, x2, y2 in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(1))}
        sizes[master] = (width, height, bars)
    return sizes


def main():
    parser = argparse.ArgumentParser(description="split the static drop at a macro by layer along its path to the bumps")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--bumps", required=True, help="the configuration's supply sources")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--instance", help="a macro; the macro with the largest drop if not given")
    parser.add_argument("--tolerance", type=float, default=0.03)
    arguments = parser.parse_args()

    try:
        current = pd.read_csv(f"{arguments.ir}/{arguments.net}.current.csv")
        voltage = pd.read_csv(f"{arguments.ir}/{arguments.net}.voltage.csv")
    except (OSError, pd.errors.ParserError, pd.errors.EmptyDataError) as error:
        fail(str(error))
    if current.shape[1] != 7 or voltage.shape[1] != 6 or current.empty or voltage.empty:
        fail("the current and voltage tables are not in the expected form")
    current.columns = ["l0", "x0", "y0", "l1", "x1", "y1", "amps"]
    voltage.columns = ["instance", "terminal", "layer", "x", "y", "volts"]
    if current.isna().any().any() or voltage.isna().any().any():
        fail("unparsed lines in the current or voltage table")
    ground = arguments.net == "VSS"
    voltage["supply_drop"] = voltage.volts if ground else arguments.supply - voltage.volts
    voltage["instance"] = voltage.instance.str.replace("\\", "", regex=False)

    components, widths, vias = read_def(arguments.def_file, arguments.net, technology_vias(arguments.platform))
    sizes = macro_sizes(arguments.platform, {master for master, *_ in components.values()}, arguments.net)
    macros = voltage[voltage.instance.map(lambda name: components.get(name, ("",))[0] in sizes)]
    if macros.empty:
        fail("no macro in the voltage table")
    chosen = macros.loc[macros.supply_drop.idxmax()] if arguments.instance is None else \
        macros[macros.instance == arguments.instance].squeeze()
    if not isinstance(chosen, pd.Series):
        fail(f"{arguments.instance} is not a macro of the voltage table")
    wires, cuts = sheet_resistance(arguments.platform)
    bars = set().union(*(bar for _, _, bar in sizes.values()))
    for layer in ("M5", "M6", "M7"):
        if len(widths.get(layer, ())) != 1:
            fail(f"{arguments.net} straps on {layer} have widths {sorted(widths.get(layer, ()))}, one expected")
    if len(bars) != 1:
        fail(f"macro supply bars have widths {sorted(bars)}, one expected")
    strap = {"M4": bars.pop(), **{layer: widths[layer].pop() for layer in ("M5", "M6", "M7")}}

    # the upper grid alone: a path through it bounds the drop from above, and equals it
    # where the current never needs the lower layers
    upper = current[current.l0.isin(UPPER) & current.l1.isin(UPPER)].reset_index(drop=True)
    key0 = upper.l0 + "," + upper.x0.map("{:.4f}".format) + "," + upper.y0.map("{:.4f}".format)
    key1 = upper.l1 + "," + upper.x1.map("{:.4f}".format) + "," + upper.y1.map("{:.4f}".format)
    keys, index = np.unique(np.concatenate([key0.values, key1.values]), return_inverse=True)
    node0, node1 = index[:len(upper)], index[len(upper):]
    layer = np.array([key.split(",")[0] for key in keys])
    node_x = np.array([float(key.split(",")[1]) for key in keys])
    node_y = np.array([float(key.split(",")[2]) for key in keys])

    resistance = np.zeros(len(upper))
    same = (upper.l0 == upper.l1).values
    length = (np.abs(upper.x1 - upper.x0) + np.abs(upper.y1 - upper.y0)).values
    for name in UPPER:
        on = same & (upper.l0 == name).values
        resistance[on] = wires[name] * length[on] / strap[name]

    # a via array is split over several edges, which share its cuts
    for lower in (4, 5, 6):
        edges = np.where(~same & (upper.l0 == f"M{lower}").values & (upper.l1 == f"M{lower + 1}").values)[0]
        placed = np.array([(x, y, count) for level, x, y, count in vias if level == lower], dtype=float).reshape(-1, 3)
        if len(placed) == 0 and len(edges) > 0:
            fail(f"no V{lower} in {arguments.def_file}")
        owner = np.full(len(edges), -1)
        grid = {}
        for number, (x, y, _) in enumerate(placed):
            grid.setdefault((int(x // 2), int(y // 2)), []).append(number)
        for position, edge in enumerate(edges):
            x, y = node_x[node0[edge]], node_y[node0[edge]]
            best, nearest = -1, 0.6
            for column in (-1, 0, 1):
                for row in (-1, 0, 1):
                    for number in grid.get((int(x // 2) + column, int(y // 2) + row), []):
                        distance = max(abs(placed[number, 0] - x), abs(placed[number, 1] - y))
                        if distance < nearest:
                            best, nearest = number, distance
            owner[position] = best
        if (owner < 0).any():
            fail(f"{(owner < 0).sum()} V{lower} edges lie on no via of {arguments.def_file}")
        shared = np.bincount(owner, minlength=len(placed))
        resistance[edges] = cuts[f"V{lower}"] * shared[owner] / placed[owner, 2]

    sources = np.array([[point[1], point[2]] for point in
                        tomllib.load(open(arguments.bumps, "rb"))["power"]["sources"][arguments.net]])
    source = np.zeros(len(keys), bool)
    for number in np.where(layer == "M7")[0]:
        source[number] = np.any((np.abs(sources[:, 0] - node_x[number]) <= 0.3)
                                & (np.abs(sources[:, 1] - node_y[number]) <= 0.3))
    if not source.any():
        fail("no M7 node lies on a supply source")

    # with the sources at 0 V and every load drawing current, the drop at a node is the
    # least sum of I*R over the paths to a source
    weight = upper.amps.values * resistance
    neighbours = [[] for _ in keys]
    for edge, (first, second) in enumerate(zip(node0, node1)):
        neighbours[first].append((second, edge))
        neighbours[second].append((first, edge))
    drop = np.full(len(keys), np.inf)
    via_edge = np.full(len(keys), -1)
    queue = [(0.0, number) for number in np.where(source)[0]]
    drop[source] = 0.0
    heapq.heapify(queue)
    while queue:
        value, number = heapq.heappop(queue)
        if value > drop[number]:
            continue
        for other, edge in neighbours[number]:
            if value + weight[edge] < drop[other]:
                drop[other] = value + weight[edge]
                via_edge[other] = edge
                heapq.heappush(queue, (drop[other], other))

    master, origin_x, origin_y, orient = components[chosen.instance]
    width, height, _ = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    inside = np.where((layer == "M4") & (node_x >= origin_x) & (node_x <= origin_x + width)
                      & (node_y >= origin_y) & (node_y <= origin_y + height) & np.isfinite(drop))[0]
    if len(inside) == 0:
        fail(f"no reachable M4 node inside {chosen.instance}")
    start = inside[np.argmax(drop[inside])]
    model = drop[start]
    measured = chosen.supply_drop
    print(f"{arguments.net} at {chosen.instance} ({chosen.x:.3f}, {chosen.y:.3f}): sign-off {measured * 1e3:.2f} mV, "
          f"upper grid path {model * 1e3:.2f} mV ({(model / measured - 1) * 100:+.1f}%)")

    parts = {}
    steps = []
    number = start
    while via_edge[number] >= 0:
        edge = via_edge[number]
        other = node0[edge] if node1[edge] == number else node1[edge]
        low, high = sorted((layer[number], layer[other]))
        part = low if low == high else f"{low}-{high}"
        parts[part] = parts.get(part, 0.0) + weight[edge]
        if not steps or steps[-1][0] != part:
            steps.append([part, keys[number], keys[other], 0.0])
        steps[-1][2] = keys[other]
        steps[-1][3] += weight[edge]
        number = other
    print(f"{'part':18s} {'mV':>7s} {'share':>6s}")
    for part, label in PARTS:
        value = parts.pop(part, 0.0)
        print(f"{label:18s} {value * 1e3:7.2f} {value / model * 100:5.1f}%")
    if parts:
        fail(f"path parts outside the upper grid: {sorted(parts)}")
    print("path:")
    for part, first, last, value in steps:
        print(f"  {part:6s} {first} to {last}: {value * 1e3:.2f} mV")
    if abs(model / measured - 1) > arguments.tolerance:
        fail(f"the path's drop is {abs(model / measured - 1) * 100:.1f}% from sign-off's, more than "
             f"{arguments.tolerance * 100:.0f}%; the split does not stand")
    return 0


if __name__ == "__main__":
    sys.exit(main())
