#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"FAIL vt share: {message}")
    sys.exit(1)


def read_components(path):
    masters = []
    declared = None
    inside = False
    statement = ""
    try:
        with open(path) as layout:
            for line in layout:
                text = line.strip()
                if not inside:
                    header = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                    if header:
                        declared = int(header.group(1))
                        inside = True
                    continue
                if text.startswith("END COMPONENTS"):
                    inside = False
                    break
                # a component may run over several lines up to its semicolon
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    fail(f"cannot read the component line '{statement[:80]}'")
                masters.append(match.group(2))
                statement = ""
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if inside:
        fail(f"{path} ends inside its COMPONENTS section")
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="standard cells of a layout by threshold flavour, against the SLVT limit")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of the logic cells, percent")
    parser.add_argument("--macros", default="fakeram_256x64,fakeram_256x128,fakeram7_256x256,fakeram7_256x32,fakeregfile_128x64",
                        help="masters that are macros, separated by commas")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()

    macros = set(arguments.macros.split(","))
    logic = {flavour: 0 for flavour in FLAVOURS}
    physical = {flavour: 0 for flavour in FLAVOURS}
    macro_count = 0
    for master in read_components(arguments.def_file):
        if master in macros:
            macro_count += 1
            continue
        match = CELL.search(master)
        if not match:
            fail(f"{master} is neither a macro nor a standard cell of a known flavour")
        counts = physical if PHYSICAL.match(master) else logic
        counts[match.group(1)] += 1

    total = sum(logic.values())
    if total == 0:
        fail(f"{arguments.def_file} has no logic cells")
    lines = [f"{'flavour':8} {'logic cells':>12} {'share':>7} {'taps, fill':>11}"]
    for flavour, name in FLAVOURS.items():
        lines.append(f"{name:8} {logic[flavour]:12d} {100.0 * logic[flavour] / total:6.1f}% {physical[flavour]:11d}")
    lines.append(f"{'all':8} {total:12d} {100.0:6.1f}% {sum(physical.values()):11d}")
    lines.append(f"macros {macro_count}")
    share = 100.0 * logic["SL"] / total
    table = "\n".join(lines)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"standard cells of {arguments.def_file} by threshold flavour\n{table}\n")

    if share > arguments.limit:
        fail(f"SLVT cells are {share:.1f}% of the logic cells, limit {arguments.limit:.0f}%")
    print(f"vt share: pass, SLVT {share:.1f}% of {total} logic cells (limit {arguments.limit:.0f}%)")


if __name__ == "__main__":
    main()
