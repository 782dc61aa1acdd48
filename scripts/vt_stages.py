#!/usr/bin/env python3
import argparse
import collections
import glob
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)")
MACROS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"}


def fail(message):
    print(f"FAIL vt stages: {message}")
    sys.exit(1)


def statements(lines, section):
    """The statements of one DEF section, each joined up to its semicolon."""
    inside = False
    declared = None
    statement = ""
    found = 0
    for line in lines:
        text = line.strip()
        if not inside:
            header = re.match(rf"^{section}\s+(\d+)\s*;", text)
            if header:
                declared = int(header.group(1))
                inside = True
            continue
        if text.startswith(f"END {section}"):
            if statement:
                fail(f"{section} ends inside the statement '{statement[:80]}'")
            if found != declared:
                fail(f"{section} declares {declared} entries and lists {found}")
            return
        statement = f"{statement} {text}".strip()
        if not statement.endswith(";"):
            continue
        if not statement.startswith("- "):
            fail(f"cannot read the {section} line '{statement[:80]}'")
        found += 1
        yield statement
        statement = ""
    fail(f"no complete {section} section")


def read_layout(path):
    try:
        with open(path) as layout:
            lines = layout.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    masters = {}
    for statement in statements(lines, "COMPONENTS"):
        fields = statement.split()
        masters[fields[1].replace("\\", "")] = fields[2]
    nets = []
    for statement in statements(lines, "NETS"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        nets.append([(instance.replace("\\", ""), pin) for instance, pin in pins if instance != "PIN"])
    return masters, nets


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if name.startswith("clkbuf"):
        return "clock tree"
    if name.startswith("scan_"):
        return "scan"
    return None


def read_directions(lef_dir):
    """Output pins of every master in the LEF files of the platform."""
    outputs = collections.defaultdict(set)
    paths = sorted(glob.glob(f"{lef_dir}/*.lef"))
    if not paths:
        fail(f"no LEF in {lef_dir}")
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif len(fields) >= 2 and fields[0] == "PIN":
                    pin = fields[1]
                elif len(fields) >= 2 and fields[0] == "DIRECTION" and fields[1] == "OUTPUT" and master and pin:
                    outputs[master].add(pin)
    return outputs


def units(cells, masters, nets, outputs):
    """The unit of each cell: its own, or that of the nearest named cell, drivers before loads."""
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for net in nets:
        sources = {instance for instance, pin in net if pin in outputs.get(masters.get(instance), ())}
        sinks = {instance for instance, pin in net} - sources
        for sink in sinks:
            drivers[sink].update(sources)
        for source in sources:
            loads[source].update(sinks)
    named = {}
    for cell in cells:
        unit = unit_of(cell)
        if unit:
            named[cell] = unit
            continue
        for neighbours in (drivers, loads):
            seen = {cell}
            frontier = [cell]
            for _ in range(12):
                frontier = [other for step in frontier for other in neighbours[step] if other not in seen]
                seen.update(frontier)
                hits = sorted(unit_of(other) for other in frontier if unit_of(other))
                if hits:
                    named[cell] = collections.Counter(hits).most_common(1)[0][0]
                    break
                if not frontier:
                    break
            if cell in named:
                break
        named.setdefault(cell, "unnamed")
    return named


def main():
    parser = argparse.ArgumentParser(description="SLVT logic cells of each stage DEF by unit")
    parser.add_argument("layouts", nargs="+")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.lef_dir)

    stages = []
    for path in arguments.layouts:
        masters, nets = read_layout(path)
        logic = {}
        for cell, master in masters.items():
            if master in MACROS:
                continue
            match = CELL.search(master)
            if not match:
                fail(f"{path}: {master} is neither a macro nor a standard cell of a known flavour")
            if not PHYSICAL.match(master):
                logic[cell] = match.group(1)
        slvt = [cell for cell, flavour in logic.items() if flavour == "SL"]
        if not slvt:
            fail(f"{path} has no SLVT logic cell")
        for master in set(masters.values()):
            if master not in outputs and not PHYSICAL.match(master):
                fail(f"{path}: {master} has no output pin in the LEF files")
        named = units(slvt, masters, nets, outputs)
        counts = collections.Counter(named[cell] for cell in slvt)
        name = re.sub(r"\.def$", "", path.rsplit("/", 1)[-1])
        stages.append((name, logic, slvt, counts))

    unit_names = sorted({unit for stage in stages for unit in stage[3]},
                        key=lambda unit: -stages[-1][3].get(unit, 0))
    width = max(len(stage[0]) for stage in stages) + 2
    lines = [f"{'unit':18}" + "".join(f"{stage[0]:>{width}}" for stage in stages)]
    for unit in unit_names:
        lines.append(f"{unit:18}" + "".join(f"{stage[3].get(unit, 0):{width}d}" for stage in stages))
    lines.append(f"{'all SLVT':18}" + "".join(f"{len(stage[2]):{width}d}" for stage in stages))
    lines.append(f"{'logic cells':18}" + "".join(f"{len(stage[1]):{width}d}" for stage in stages))
    lines.append(f"{'SLVT share':18}" + "".join(f"{100.0 * len(stage[2]) / len(stage[1]):{width - 1}.2f}%"
                                                for stage in stages))

    # SLVT cells that each stage inserted, swapped in and gave up against the one before
    changes = {"inserted": ["-"], "swapped to SLVT": ["-"], "left SLVT": ["-"]}
    for before, after in zip(stages, stages[1:]):
        old = set(before[2])
        new = set(after[2])
        changes["inserted"].append(sum(1 for cell in new - old if cell not in before[1]))
        changes["swapped to SLVT"].append(sum(1 for cell in new - old if cell in before[1]))
        changes["left SLVT"].append(len(old - new))
    for label, values in changes.items():
        lines.append(f"{label:18}" + "".join(f"{value:>{width}}" for value in values))
    table = "\n".join(lines)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"SLVT logic cells by unit and stage\n{table}\n")
    print("vt stages: pass")


if __name__ == "__main__":
    main()
