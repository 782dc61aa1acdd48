#!/usr/bin/env python3
import argparse
import bisect
import collections
import glob
import math
import os
import re
import sys

# cells of one spare group by name suffix: master and the tie net of its inputs
KINDS = {
    "nand2": ("NAND2x1_ASAP7_75t_L", "high"),
    "nor2": ("NOR2x1_ASAP7_75t_L", "high"),
    "aoi22": ("AOI22x1_ASAP7_75t_L", "high"),
    "oai22": ("OAI22x1_ASAP7_75t_L", "high"),
    "xor2": ("XOR2x1_ASAP7_75t_L", "low"),
    "buf": ("BUFx2_ASAP7_75t_L", "low"),
    "inv0": ("INVx1_ASAP7_75t_L", "high"),
    "inv1": ("INVx1_ASAP7_75t_L", "high"),
    "flop": ("SDFHx1_ASAP7_75t_L", None),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", None),
    "tielo": ("TIELOx1_ASAP7_75t_L", None),
}
TIES = {"high": ("tiehi", "H"), "low": ("tielo", "L")}
TYPES = ["nand2", "nor2", "aoi22", "oai22", "xor2", "buf", "inv", "flop"]
SPARE = re.compile(r"spare_(\d+)_(\w+)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\S+")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL spare cells: {message}")
    sys.exit(1)


class Master:
    def __init__(self):
        self.size = None
        self.block = False
        self.directions = {}


def read_lefs(paths):
    files = []
    for path in paths:
        files.extend(sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path])
    if not files:
        fail(f"no LEF in {' '.join(paths)}")
    masters = {}
    for path in files:
        master = None
        name = None
        pin = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        name = words[1]
                        master = masters.setdefault(name, Master())
                        pin = None
                    elif master is None:
                        continue
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        master = None
                    elif words[0] == "CLASS" and pin is None:
                        master.block = len(words) > 1 and words[1] == "BLOCK"
                    elif words[0] == "SIZE" and len(words) >= 4:
                        master.size = (float(words[1]), float(words[3]))
                    elif words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words[0] == "DIRECTION" and pin is not None:
                        master.directions[pin] = words[1]
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    return masters


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets_of = collections.defaultdict(dict)
        self.pins_of = collections.defaultdict(list)


def read_def(path):
    layout = Layout()
    complete = set()
    section = None
    declared = 0
    listed = 0
    statement = []
    net = None
    in_routing = False
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                text = line.strip()
                if section is None:
                    units = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
                    if units:
                        layout.units = int(units.group(1))
                    header = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", text)
                    if header:
                        section = header.group(1)
                        declared = int(header.group(2))
                        listed = 0
                    continue
                if text.startswith("END " + section):
                    if listed != declared:
                        fail(f"{path} declares {declared} {section.lower()} and lists {listed}")
                    complete.add(section)
                    section = None
                    continue
                if not text:
                    continue

                # only the connections ahead of the first '+' of a net are read, since its
                # wiring holds coordinate pairs in the same brackets
                if section == "NETS":
                    if text.startswith("- "):
                        listed += 1
                        words = text[2:].split(None, 1)
                        net = words[0]
                        text = words[1] if len(words) > 1 else ""
                        in_routing = False
                    elif net is None:
                        fail(f"{path}:{number}: cannot read '{text[:80]}'")
                    if not in_routing:
                        head, plus, _ = text.partition("+")
                        for inst, pin in CONNECTION.findall(head.rstrip(";")):
                            if inst != "PIN":
                                layout.nets_of[inst][pin] = net
                                layout.pins_of[net].append((inst, pin))
                        if plus:
                            in_routing = True
                    if text.endswith(";"):
                        net = None
                    continue

                statement.append(text)
                if not text.endswith(";"):
                    continue
                entry = " ".join(statement)
                statement = []
                component = COMPONENT.match(entry)
                if not component:
                    fail(f"{path}:{number}: cannot read the component '{entry[:80]}'")
                listed += 1
                placement = PLACEMENT.search(entry)
                location = (int(placement.group(2)), int(placement.group(3))) if placement else None
                layout.components[component.group(1)] = (component.group(2), location)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not a text DEF")
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    for name in ("COMPONENTS", "NETS"):
        if name not in complete:
            fail(f"{path} has no {name} section")
    if layout.units is None:
        fail(f"{path} gives no distance units")
    return layout


def center(layout, library, name):
    master_name, location = layout.components[name]
    master = library.get(master_name)
    if master is None or master.size is None:
        fail(f"no LEF size for {master_name}")
    if location is None:
        fail(f"{name} is not placed")
    return (location[0] / layout.units + master.size[0] / 2, location[1] / layout.units + master.size[1] / 2)


def nearest(points, xs, x, y):
    # points sorted by x; walks out from x until no nearer point can follow
    best = None
    right = bisect.bisect_left(xs, x)
    left = right - 1
    while left >= 0 or right < len(points):
        if right < len(points) and (left < 0 or xs[right] - x <= x - xs[left]):
            index = right
            right += 1
        else:
            index = left
            left -= 1
        if best is not None and abs(xs[index] - x) >= best:
            break
        distance = abs(points[index][0] - x) + abs(points[index][1] - y)
        if best is None or distance < best:
            best = distance
    return best


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout against the plan: count by type and distance from the logic")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder of LEFs, may be repeated")
    parser.add_argument("--logic-share", type=float, required=True,
                        help="least share of the logic cells in percent that the spare cells make up; the bisection sets the count")
    parser.add_argument("--bound", type=float, required=True, help="greatest distance in um from a logic cell to the nearest spare of each type")
    parser.add_argument("--report", help="file for the tables")
    arguments = parser.parse_args()

    library = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)

    # spares by group, and the logic cells
    groups = collections.defaultdict(dict)
    logic = []
    for name, (master_name, _) in layout.components.items():
        master = library.get(master_name)
        if master is None:
            fail(f"no LEF for {master_name} ({name})")
        spare = SPARE.fullmatch(name)
        if spare:
            group, kind = int(spare.group(1)), spare.group(2)
            if kind not in KINDS:
                fail(f"{name} is of no spare kind of the plan")
            groups[group][kind] = name
        elif not master.block and not NOT_LOGIC.match(master_name):
            logic.append(center(layout, library, name))
    if not logic:
        fail(f"{arguments.def_file} has no logic cells")

    faults = []
    counts = collections.Counter()
    points = collections.defaultdict(list)
    for group in sorted(groups):
        if group >= len(groups):
            faults.append(f"group {group} is numbered beyond the {len(groups)} groups found")
        for kind, (master_name, tie) in KINDS.items():
            name = groups[group].get(kind)
            if name is None:
                faults.append(f"group {group} has no {kind}")
                continue
            master = layout.components[name][0]
            if master != master_name:
                faults.append(f"{name} is {master}, not {master_name}")
                continue
            counts[kind.rstrip("01")] += 1
            if kind.rstrip("01") in TYPES:
                points[kind.rstrip("01")].append(center(layout, library, name))

            # inputs on the group's tie net, outputs open, D of the flop low
            nets = layout.nets_of.get(name, {})
            directions = library[master_name].directions
            if tie is not None:
                tie_kind, tie_pin = TIES[tie]
                for pin, direction in directions.items():
                    if direction == "INPUT" and (groups[group].get(tie_kind), tie_pin) not in layout.pins_of.get(nets.get(pin), []):
                        faults.append(f"{name}/{pin} is not on the {tie} tie of group {group}")
                    elif direction == "OUTPUT" and pin in nets:
                        faults.append(f"{name}/{pin} drives the net {nets[pin]}")
            elif kind == "flop":
                if (groups[group].get("tielo"), "L") not in layout.pins_of.get(nets.get("D"), []):
                    faults.append(f"{name}/D is not on the low tie of group {group}")
                for pin in ("CLK", "SE", "SI", "QN"):
                    if pin not in nets:
                        faults.append(f"{name}/{pin} is open")
    # whole groups, rounded up
    least = math.ceil(round(arguments.logic_share * len(logic) / (100 * len(KINDS)), 6))
    if len(groups) < least:
        faults.append(f"{len(groups)} spare groups, the plan asks for at least {least}")

    # nearest spare of each type from every logic cell
    worst = {}
    for kind in TYPES:
        spots = sorted(points[kind])
        if not spots:
            worst[kind] = None
            continue
        xs = [spot[0] for spot in spots]
        worst[kind] = max(nearest(spots, xs, x, y) for x, y in logic)

    # tables
    area = sum(library[layout.components[name][0]].size[0] * library[layout.components[name][0]].size[1]
               for members in groups.values() for name in members.values())
    per_group = collections.Counter(kind.rstrip("01") for kind in KINDS)
    lines = [f"{'type':8} {'master':22} {'cells':>6} {'plan':>6} {'farthest um':>12}"]
    for kind in TYPES + ["tiehi", "tielo"]:
        master_name = KINDS.get(kind, KINDS.get(kind + "0"))[0]
        farthest = "" if kind not in worst else ("-" if worst[kind] is None else f"{worst[kind]:.1f}")
        lines.append(f"{kind:8} {master_name:22} {counts[kind]:6d} {per_group[kind] * len(groups):6d} {farthest:>12}")
    lines.append("")
    lines.append(f"groups {len(groups)}, plan at least {least} ({arguments.logic_share:g}% of the logic cells)")
    lines.append(f"spare and tie cell area {area:.1f} um2")
    lines.append(f"logic cells {len(logic)}, bound {arguments.bound:.1f} um")
    table = "\n".join(lines)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"spare cells of {arguments.def_file}\n{table}\n")

    for kind in TYPES:
        if worst[kind] is not None and worst[kind] > arguments.bound:
            faults.append(f"a logic cell lies {worst[kind]:.1f} um from the nearest {kind} spare, bound {arguments.bound:.1f} um")
    for kind in per_group:
        if counts[kind] != per_group[kind] * len(groups):
            faults.append(f"{counts[kind]} {kind} cells, plan {per_group[kind] * len(groups)}")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{len(faults)} faults, the first: {faults[0]}")
    farthest = max(worst.values())
    print(f"spare cells: pass, {len(groups)} groups, every logic cell within {farthest:.1f} um of each spare type (bound {arguments.bound:.1f} um)")


if __name__ == "__main__":
    main()
