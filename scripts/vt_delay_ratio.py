#!/usr/bin/env python3
import argparse
import glob
import gzip
import re
import statistics
import sys

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL = re.compile(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_\w+"?\s*\)\s*\{')
TABLE = re.compile(r"cell_(rise|fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", re.S)
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
NUMBER = re.compile(r"-?\d+\.?\d*(?:e-?\d+)?")


def fail(message):
    print(f"FAIL vt delay ratio: {message}")
    sys.exit(1)


def delays(path):
    """Every cell_rise and cell_fall entry of each cell, in file order."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    starts = list(CELL.finditer(text))
    cells = {}
    for number, cell in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        entries = []
        for table in TABLE.finditer(text, cell.end(), end):
            values = VALUES.search(table.group(2))
            if not values:
                fail(f"{path}: a delay table of {cell.group(1)} has no values")
            entries.extend(float(value) for value in NUMBER.findall(values.group(1)))
        cells[cell.group(1)] = entries
    return cells


def main():
    parser = argparse.ArgumentParser(description="LVT over SLVT delay of the cell pairs at one corner")
    parser.add_argument("lib_dir")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--least", type=float, default=5.0, help="smallest SLVT delay entry taken, ps")
    arguments = parser.parse_args()

    ratios = []
    pairs = 0
    for group in GROUPS:
        views = {}
        for vt in ("SLVT", "LVT"):
            found = glob.glob(f"{arguments.lib_dir}/asap7sc7p5t_{group}_{vt}_{arguments.corner}_nldm_*.lib*")
            if len(found) != 1:
                fail(f"{len(found)} {group} {vt} libraries for {arguments.corner} in {arguments.lib_dir}")
            views[vt] = delays(found[0])
        for name, fast in views["SLVT"].items():
            slow = views["LVT"].get(name)
            if slow is None or len(slow) != len(fast):
                continue
            taken = [late / early for early, late in zip(fast, slow) if early >= arguments.least]
            if taken:
                pairs += 1
                ratios.extend(taken)
    if not ratios:
        fail("no cell pair with delay tables")
    ratios.sort()
    print(f"{pairs} cell pairs, {len(ratios)} entries of {arguments.least} ps and more")
    print(f"LVT over SLVT: median {statistics.median(ratios):.3f}, 95th percentile "
          f"{ratios[int(0.95 * len(ratios))]:.3f}, 99th {ratios[int(0.99 * len(ratios))]:.3f}, largest {ratios[-1]:.3f}")


if __name__ == "__main__":
    main()
