#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import pandas as pd

MACRO_GROUPS = [
    ("u_row_staging.", "row staging"),
    ("u_return_buffer.", "return buffer"),
    ("u_index_buffer.", "index buffer"),
    ("u_slot_scan.", "offset tables"),
    ("u_scoreboard.", "scoreboard"),
    ("u_lane[", "lane tables"),
]
CLOCK_PORTS = {"clk": "enable", "rclk": "read", "wclk": "write"}
ENABLE_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
TOP_KINDS = [
    (r"^clkbuf", "clock tree", "clock buffers"),
    (r"^(FILLER|TAP_|PHY_EDGE_ROW)", "fill and taps", "fill, decap and tap cells"),
    (r"^rebuffer", "top level", "repair buffers"),
    (r"^hold", "top level", "hold buffers"),
    (r"^(input|output)\d", "top level", "port buffers"),
    (r"^scan_", "top level", "scan enable tree and scan port buffers"),
    (r"^spare", "top level", "spare cells and their ties"),
    (r"^(load_slew|max_cap|remap)", "top level", "other repair cells"),
    (r"^_\d+_$", "top level", "synthesized logic without a unit name"),
    (r"^_\d+__\d+$", "top level", "tie cells"),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1] or \
                    not all(re.fullmatch(NUMBER, field) for field in fields[2:]):
                fail(f"{path}:{number}: cannot parse [{line.rstrip()}]")
            internal, switching, leakage, total = (float(field) for field in fields[2:])
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
                fail(f"{path}:{number}: parts do not add up to the total [{line.rstrip()}]")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path}: no instances")
    table = pd.DataFrame(rows, columns=HEADER)
    if table.instance.duplicated().any():
        fail(f"{path}: instance {table.instance[table.instance.duplicated()].iloc[0]} stands twice")
    return table


def report_total(path):
    report = json.load(open(path))
    try:
        return float(report["checks"]["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no power_mw figure in the power check")


# only the named pins: the macros' clock and enable pins
def pin_activity(path, names):
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    found = {}
    pattern = re.compile(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(open(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line.rstrip("\n"))
        if not match:
            fail(f"{path}:{number}: cannot parse [{line.rstrip()}]")
        if match.group(1) in wanted:
            if not re.fullmatch(NUMBER, match.group(2)):
                fail(f"{path}:{number}: cannot parse [{line.rstrip()}]")
            if not re.fullmatch(NUMBER, match.group(3)):
                fail(f"{path}:{number}: cannot parse [{line.rstrip()}]")
            found[wanted[match.group(1)]] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(names) - set(found))
    if missing:
        fail(f"{path}: no activity for {missing[0]} and {len(missing) - 1} more macro pins")
    return found


def liberty_block(text, kind, name):
    start = re.search(rf"\b{kind}\s*\(\s*{re.escape(name)}\s*\)\s*\{{", text)
    if not start:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    return None


def macro_liberty(path, cell):
    text = open(path).read()
    body = liberty_block(text, "cell", cell)
    if body is None:
        fail(f"{path}: no cell {cell}")
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    scale = {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "")
    if scale is None:
        fail(f"{path}: leakage_power_unit is not nW, uW or mW")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        fail(f"{path}: energy tables are read in pJ, which needs a capacitive_load_unit of 1 pf")
    leakage = re.search(rf"cell_leakage_power\s*:\s*({NUMBER})", body)
    if not leakage:
        fail(f"{path}: {cell} has no cell_leakage_power")
    clocks = {}
    for pin in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)", body):
        block = liberty_block(body, "pin", pin)
        if not re.search(r"\bclock\s*:\s*true", block):
            continue
        energies = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(rf"{edge}\s*\(\s*(\w+)\s*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]+)\"", block)
            if not table:
                fail(f"{path}: {cell}/{pin} has no {edge} table")
            values = [float(value) for value in table.group(2).split(",")]
            if max(values) - min(values) > 1e-9:
                fail(f"{path}: {cell}/{pin} {edge} depends on the slew, which this split does not model")
            energies.append((edge, table.group(1), values[0]))
        clocks[pin] = energies
    if not clocks:
        fail(f"{path}: {cell} has no clock pin")
    return dict(leakage_w=float(leakage.group(1)) * scale, clocks=clocks)


def macro_group(instance):
    for prefix, group in MACRO_GROUPS:
        if instance.startswith(prefix):
            return group
    return instance.split(".")[0]


def standard_group(instance, cell):
    if cell.startswith("ICG"):
        return "clock tree", "clock gates"
    unit = re.match(r"(u_[a-z_]+)", instance)
    if unit and "." in instance:
        return "units", unit.group(1)
    for pattern, section, kind in TOP_KINDS:
        if re.search(pattern, instance):
            return section, kind
    fail(f"instance {instance} ({cell}) belongs to no unit and no known kind")


def main():
    parser = argparse.ArgumentParser(description="split sign-off's power by macro group, pin class and unit")
    parser.add_argument("report", type=Path, help="sign-off output folder of a power run")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--lib-dir", required=True, type=Path)
    parser.add_argument("--duty", type=Path, help="per-port duties from make enable-duty")
    parser.add_argument("--tolerance-mw", type=float, default=0.1)
    parser.add_argument("--duty-tolerance", type=float, default=0.002, help="duty against the enable's time high")
    parser.add_argument("--tsv", type=Path, help="the split as a table")
    args = parser.parse_args()

    total_mw = report_total(args.report / "report.json")
    table = read_instances(args.report / "power" / "instances.tsv")
    fixed_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    if not fixed_mw:
        fail(f"{args.limits}: no [power.macro_mw]")

    # macros
    macros = table[table.cell.isin(fixed_mw)].copy()
    for cell in sorted(set(table.cell) - set(fixed_mw)):
        if cell.startswith("fake"):
            fail(f"macro {cell} has no fixed figure in {args.limits}")
    libraries = {cell: macro_liberty(args.lib_dir / f"{cell}.lib", cell) for cell in sorted(set(macros.cell))}
    pins = [f"{row.instance}.{name}" for row in macros.itertuples() for pin in libraries[row.cell]["clocks"]
            for name in (pin, ENABLE_PINS.get(pin, pin))]
    activity = pin_activity(args.report / "activity" / "activity.tcl", pins)

    # the timer charges an input pin the mean of its rise and fall energy times its transition density
    clock_rows = []
    for row in macros.itertuples():
        for pin, energies in libraries[row.cell]["clocks"].items():
            energy_j = sum(value for _, _, value in energies) / len(energies) * 1e-12
            enable = ENABLE_PINS.get(pin, pin)
            clock_rows.append(dict(instance=row.instance, cell=row.cell, pin=pin, port=CLOCK_PORTS.get(pin, pin),
                                   clock_w=energy_j * activity[f"{row.instance}.{pin}"][0],
                                   enable_high=activity[f"{row.instance}.{enable}"][1]))
    clock_pins = pd.DataFrame(clock_rows)
    macros["group"] = macros.instance.map(macro_group)
    macros["clock_w"] = macros.instance.map(clock_pins.groupby("instance").clock_w.sum())
    macros["other_w"] = macros.internal_w - macros.clock_w + macros.switching_w
    macros["fixed_w"] = macros.cell.map(fixed_mw) * 1e-3
    if (macros.internal_w - macros.clock_w < -1e-9).any():
        bad = macros[macros.internal_w - macros.clock_w < -1e-9].iloc[0]
        fail(f"{bad.instance}: clock pins alone exceed the internal power ({bad.clock_w:.6g} W, {bad.internal_w:.6g} W)")
    for row in macros.itertuples():
        if not math.isclose(row.leakage_w, libraries[row.cell]["leakage_w"], rel_tol=1e-3):
            fail(f"{row.instance}: leakage {row.leakage_w} W, Liberty states {libraries[row.cell]['leakage_w']} W")

    # standard cells
    cells = table[~table.cell.isin(fixed_mw)].copy()
    cells[["section", "part"]] = [standard_group(row.instance, row.cell) for row in cells.itertuples()]
    cells["flop"] = cells.cell.str.match(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")

    lines = []
    order = [group for _, group in MACRO_GROUPS]
    for (group, cell), part in sorted(macros.groupby(["group", "cell"]),
                                      key=lambda item: order.index(item[0][0]) if item[0][0] in order else 99):
        name = f"{group} ({cell}, {len(part)})"
        lines += [("macros", f"{name}: clock pins", part.clock_w.sum()),
                  ("macros", f"{name}: other pins", part.other_w.sum()),
                  ("macros", f"{name}: leakage", part.leakage_w.sum()),
                  ("macros", f"{name}: fixed figure", part.fixed_w.sum())]
    for part_name, part in cells[cells.section == "clock tree"].groupby("part"):
        lines.append(("clock tree", part_name, part.total_w.sum()))
    for part_name, part in cells[cells.section == "units"].groupby("part"):
        if part.flop.all():
            lines.append(("standard cells", f"{part_name} (flops)", part.total_w.sum()))
        else:
            lines.append(("standard cells", f"{part_name}: flops", part[part.flop].total_w.sum()))
            lines.append(("standard cells", f"{part_name}: other cells", part[~part.flop].total_w.sum()))
    for section in ("top level", "fill and taps"):
        for part_name, part in cells[cells.section == section].groupby("part"):
            lines.append(("standard cells", f"top level: {part_name}", part.total_w.sum()))
    split = pd.DataFrame(lines, columns=["section", "part", "power_w"])
    split["power_mw"] = split.power_w * 1e3

    split_mw = split.power_mw.sum()
    print(f"{'part':68} {'mW':>9} {'share':>7}")
    for section, part in split.groupby("section", sort=False):
        for row in part.itertuples():
            print(f"{row.part:68} {row.power_mw:9.3f} {100 * row.power_mw / total_mw:6.2f}%")
        print(f"{'  ' + section + ', total':68} {part.power_mw.sum():9.3f} {100 * part.power_mw.sum() / total_mw:6.2f}%")
        print()
    standard = cells.total_w.sum() * 1e3
    print(f"standard-cell internal {cells.internal_w.sum() * 1e3:.3f}, switching {cells.switching_w.sum() * 1e3:.3f}, "
          f"leakage {cells.leakage_w.sum() * 1e3:.3f} mW ({standard:.3f} mW); flops {cells[cells.flop].total_w.sum() * 1e3:.3f} mW "
          f"with their clock pins, which the report does not separate")
    print(f"split {split_mw:.3f} mW, sign-off {total_mw:.3f} mW, difference {split_mw - total_mw:+.4f} mW")

    if args.tsv:
        split[["section", "part", "power_mw"]].to_csv(args.tsv, sep="\t", index=False, float_format="%.4f")
    if abs(split_mw - total_mw) > args.tolerance_mw:
        fail(f"the split misses sign-off's total by {split_mw - total_mw:+.3f} mW (bound {args.tolerance_mw} mW)")

    if args.duty:
        duty = pd.read_csv(args.duty, sep="\t")
        if set(duty.instance) != set(macros.instance):
            fail(f"{args.duty}: its macros are not the report's")
        gated = clock_pins.merge(duty[["instance", "port_name", "duty", "transfer_duty"]],
                                 left_on=["instance", "port"], right_on=["instance", "port_name"], how="left")
        if gated.duty.isna().any():
            row = gated[gated.duty.isna()].iloc[0]
            fail(f"{args.duty}: no duty for {row.instance} port {row.port}")
        # the counted duty must match the time that the gate-level workload held the enable high
        apart = (gated.duty - gated.enable_high).abs()
        if apart.max() > args.duty_tolerance:
            row = gated.loc[apart.idxmax()]
            fail(f"{row.instance} {row.port}: duty {100 * row.duty:.2f}% counted, enable high "
                 f"{100 * row.enable_high:.2f}% of the gate-level workload")
        print()
        print(f"counted duties agree with the gate-level enables within {100 * apart.max():.3f} points")
        gated["group"] = gated.instance.map(macro_group)
        gated["gated_w"] = gated.clock_w * gated.duty
        print()
        print("macro clock pins toggling only in cycles with an access (estimate)")
        print(f"{'group':16} {'pins':>4} {'clock mW':>9} {'mean duty':>9} {'gated mW':>9} {'saved mW':>9}")
        for group in [group for group in order if group in set(gated.group)]:
            part = gated[gated.group == group]
            print(f"{group:16} {len(part):4d} {part.clock_w.sum() * 1e3:9.3f} {100 * part.duty.mean():8.2f}% "
                  f"{part.gated_w.sum() * 1e3:9.3f} {(part.clock_w.sum() - part.gated_w.sum()) * 1e3:9.3f}")
        saved = (gated.clock_w.sum() - gated.gated_w.sum()) * 1e3
        print(f"{'all macros':16} {len(gated):4d} {gated.clock_w.sum() * 1e3:9.3f} {100 * gated.duty.mean():8.2f}% "
              f"{gated.gated_w.sum() * 1e3:9.3f} {saved:9.3f}")
        print(f"block total {total_mw:.1f} mW, with gated macro clocks {total_mw - saved:.1f} mW "
              f"(clock gates and their enables not counted)")


if __name__ == "__main__":
    main()
