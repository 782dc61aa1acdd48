#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

CLASSES = [
    ("scan", "SI of a scan flop"),
    ("data", "D of a flop, directly or through logic"),
    ("sram", "SRAM data, address and enable inputs"),
    ("port", "behind an input port"),
    ("output", "in front of an output port"),
]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL hold buffers: {message}")
    sys.exit(1)


class Master:
    def __init__(self):
        self.directions = {}
        self.clock_pins = set()
        self.block = False

    def pins(self, direction):
        return [pin for pin, value in self.directions.items() if value == direction]

    @property
    def sequential(self):
        return bool(self.clock_pins) and not self.block


def read_lefs(paths):
    files = []
    for path in paths:
        files.extend(sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path])
    if not files:
        fail(f"no LEF in {' '.join(paths)}")
    masters = {}
    for path in files:
        master = None
        pin = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        master = masters.setdefault(words[1], Master())
                        name = words[1]
                        pin = None
                    elif master is None:
                        continue
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        master = None
                    elif words[0] == "CLASS" and pin is None:
                        master.block = len(words) > 1 and words[1] == "BLOCK"
                    elif words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words[0] == "DIRECTION" and pin is not None:
                        master.directions[pin] = words[1]
                    elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                        master.clock_pins.add(pin)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    return masters


class Layout:
    def __init__(self):
        self.masters = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}


def connect(layout, library, net, inst, pin):
    if inst == "PIN":
        direction = layout.ports.get(pin)
        if direction is None:
            fail(f"net {net} names the port {pin}, which has no direction")
        if direction == "INPUT":
            layout.driver[net] = (inst, pin)
        else:
            layout.loads[net].append((inst, pin))
        return
    master_name = layout.masters.get(inst)
    if master_name is None:
        fail(f"net {net} names the instance {inst}, which is not a component")
    master = library.get(master_name)
    if master is None:
        fail(f"no LEF for {master_name}")
    layout.net_of[(inst, pin)] = net
    if master.directions.get(pin) == "OUTPUT":
        layout.driver[net] = (inst, pin)
    else:
        layout.loads[net].append((inst, pin))


def read_def(path, library):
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
            for line in source:
                text = line.strip()
                if section is None:
                    header = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", text)
                    if header:
                        section = header.group(1)
                        if section == "NETS" and "COMPONENTS" not in complete:
                            fail(f"{path} has no COMPONENTS section ahead of its nets")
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

                # only the connections ahead of the first '+' of a net are kept, because
                # its wiring holds coordinate pairs in the same brackets
                if section == "NETS":
                    if text.startswith("- "):
                        listed += 1
                        words = text[2:].split(None, 1)
                        net = words[0]
                        text = words[1] if len(words) > 1 else ""
                        in_routing = False
                    if not in_routing and net is not None:
                        head, plus, _ = text.partition("+")
                        for inst, pin in CONNECTION.findall(head.rstrip(";")):
                            connect(layout, library, net, inst, pin)
                        if plus:
                            in_routing = True
                    if text.endswith(";"):
                        net = None
                    continue

                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if not words or words[0] != "-" or len(words) < 3:
                    fail(f"cannot read the {section.lower()} entry '{' '.join(words)[:80]}'")
                listed += 1
                if section == "COMPONENTS":
                    layout.masters[words[1]] = words[2]
                else:
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", " ".join(words))
                    layout.ports[words[1]] = direction.group(1) if direction else None
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not a text DEF")
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    for name in ("COMPONENTS", "NETS"):
        if name not in complete:
            fail(f"{path} has no {name} section")
    return layout


def find_chains(layout, library, buffers):
    def net(inst, direction):
        pins = library[layout.masters[inst]].pins(direction)
        if len(pins) != 1:
            fail(f"{inst} ({layout.masters[inst]}) is not a buffer")
        return layout.net_of.get((inst, pins[0]))

    chains = []
    placed = set()
    for head in sorted(buffers):
        source = layout.driver.get(net(head, "INPUT"))
        if source is not None and source[0] in buffers:
            continue
        members = [head]
        ends = []
        for inst in members:
            for load in layout.loads.get(net(inst, "OUTPUT"), []):
                if load[0] not in buffers:
                    ends.append(load)
                elif load[0] not in placed and load[0] not in members:
                    members.append(load[0])
        placed.update(members)
        chains.append((members, ends, source))
    return chains, sorted(buffers - placed)


class Cones:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.reached = {}

    def master(self, inst):
        return self.library[self.layout.masters[inst]]

    def __call__(self, start):
        if start not in self.reached:
            self.reached[start] = self.walk(start)
        return self.reached[start]

    def walk(self, start):
        found = "none"
        pending = [start]
        seen = {start}
        while pending:
            inst = pending.pop()
            for pin in self.master(inst).pins("OUTPUT"):
                for load, load_pin in self.layout.loads.get(self.layout.net_of.get((inst, pin)), []):
                    if load == "PIN":
                        found = "output"
                        continue
                    cell = self.master(load)
                    if cell.block or (cell.sequential and load_pin not in cell.clock_pins):
                        return "data"
                    if not cell.sequential and load not in seen:
                        seen.add(load)
                        pending.append(load)
        return found


# a chain that reaches no register, macro or output port through its loads is left
# unclassified. Otherwise it takes the first class that fits:
#   port    its head is driven by an input port
#   scan    it drives the SI pin of a scan flop
#   sram    it drives a macro pin
#   data    it drives another non-clock register pin, or logic whose cone reaches a
#           register or macro input
#   output  it drives an output port, directly or through logic
# a chain that drives both an SI pin and logic counts as scan, because the bare QN
# to SI net is the faster of its paths.
def classify(ends, source, cones):
    kinds = set()
    for inst, pin in ends:
        if inst == "PIN":
            kinds.add("output")
            continue
        cell = cones.master(inst)
        if cell.block:
            kinds.add("sram")
        elif cell.sequential and pin == "SI":
            kinds.add("scan")
        elif cell.sequential and pin not in cell.clock_pins:
            kinds.add("data")
        elif not cell.sequential:
            kinds.add(cones(inst))
    found = [name for name in ("scan", "sram", "data", "output") if name in kinds]
    if not found:
        return None
    if source is not None and source[0] == "PIN":
        return "port"
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a layout by the pin each chain protects, against a limit")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder of LEFs, may be repeated")
    parser.add_argument("--limit", type=int, default=6000, help="largest number of hold buffers")
    parser.add_argument("--names", default=r"hold\d+", help="instance names that the hold repair gives its buffers")
    parser.add_argument("--report", help="file for the tables")
    arguments = parser.parse_args()

    library = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file, library)
    names = re.compile(arguments.names)
    buffers = {inst for inst in layout.masters if names.fullmatch(inst)}
    chains, unclassified = find_chains(layout, library, buffers)

    cones = Cones(layout, library)
    by_class = collections.Counter()
    chains_by_class = collections.Counter()
    for members, ends, source in chains:
        name = classify(ends, source, cones)
        if name is None:
            unclassified.extend(members)
        else:
            by_class[name] += len(members)
            chains_by_class[name] += 1
    by_master = collections.Counter(layout.masters[inst] for inst in buffers)
    lengths = collections.Counter(len(members) for members, _, _ in chains)

    # tables
    total = len(buffers)
    lines = [f"{'protected pin':40} {'buffers':>8} {'chains':>7}"]
    for name, title in CLASSES:
        lines.append(f"{title:40} {by_class[name]:8d} {chains_by_class[name]:7d}")
    lines.append(f"{'unclassified':40} {len(unclassified):8d}")
    lines.append(f"{'all':40} {total:8d} {len(chains):7d}")
    lines.append("")
    lines.append(f"{'master':40} {'buffers':>8}")
    for name, count in sorted(by_master.items()):
        lines.append(f"{name:40} {count:8d}")
    lines.append("")
    lines.append(f"{'chain length':40} {'chains':>8}")
    for length, count in sorted(lengths.items()):
        lines.append(f"{length:<40d} {count:8d}")
    table = "\n".join(lines)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"hold buffers of {arguments.def_file}\n{table}\n")

    if unclassified:
        fail(f"{len(unclassified)} hold buffers reach no register, macro or output port, among them {' '.join(unclassified[:5])}")
    if total > arguments.limit:
        fail(f"{total} hold buffers, limit {arguments.limit}")
    print(f"hold buffers: pass, {total} in {len(chains)} chains (limit {arguments.limit})")


if __name__ == "__main__":
    main()
