#!/usr/bin/env python3
import argparse
import re
import sys

import pandas as pd

GROUPS = [
    ("u_row_staging.", "row staging"),
    ("u_return_buffer.", "return buffer"),
    ("u_index_buffer.", "index buffer"),
    ("u_slot_scan.", "offset tables"),
    ("u_scoreboard.", "scoreboard"),
    ("u_lane[", "lane tables"),
]
PORTS = {"fakeregfile_128x64": ["read", "write"]}


def fail(message):
    print(f"enable_duty: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(instance):
    for prefix, group in GROUPS:
        if instance.startswith(prefix):
            return group
    return instance.split(".")[0]


def read_log(path, top):
    rows = []
    window = None
    passed = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("TRANSFER "):
            fields = line.split()
            if len(fields) != 4 or not all(re.fullmatch(r"-?\d+", field) for field in fields[1:]):
                fail(f"{path}:{number}: cannot parse [{line.strip()}]")
            window = tuple(int(field) for field in fields[1:])
        elif line.startswith("DUTY "):
            match = re.fullmatch(r"DUTY (\S+) (\d) (\d+) (\d+) (\d+|-) (\d+|-)", line.strip())
            if not match:
                fail(f"{path}:{number}: cannot parse [{line.strip()}]")
            path_name, port, accesses, cycles, inside, span = match.groups()
            # %m inside the final block also names its unnamed scopes
            wrapper = re.fullmatch(rf"{re.escape(top)}\.(\S+)\.u_duty(\.unnamedblk\d+)*", path_name)
            if not wrapper:
                fail(f"{path}:{number}: {path_name} is not a macro wrapper under {top}")
            if inside == "-":
                fail(f"{path}:{number}: no transfer window for {path_name}")
            wrapper = wrapper.group(1)
            rows.append(dict(instance=wrapper + ".u_macro", port=int(port), accesses=int(accesses),
                             cycles=int(cycles), transfer_accesses=int(inside), transfer_cycles=int(span)))
        elif line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"{path}: the run did not pass")
    if window is None:
        fail(f"{path}: no TRANSFER line")
    if not rows:
        fail(f"{path}: no DUTY lines")
    return pd.DataFrame(rows), window


def main():
    parser = argparse.ArgumentParser(description="macro enable duty from a workload run with the duty monitors bound")
    parser.add_argument("log")
    parser.add_argument("--top", default="lazulite_edm_tb.dut")
    parser.add_argument("--macros", type=int, default=46, help="macro instances the run must report")
    parser.add_argument("--tsv", help="per-port duties, for power_split.py")
    args = parser.parse_args()

    table, (first, last, cycles) = read_log(args.log, args.top)
    if table.instance.nunique() != args.macros:
        fail(f"{table.instance.nunique()} macros reported, expected {args.macros}")
    if (table.cycles != cycles).any():
        fail("a macro saw another number of clock edges than the transfer monitor")
    table["group"] = table.instance.map(group_of)
    table["port_name"] = ["read" if group == "lane tables" and port == 0 else "write" if port == 1 else "enable"
                          for group, port in zip(table.group, table.port)]
    table["duty"] = table.accesses / table.cycles
    table["transfer_duty"] = table.transfer_accesses / table.transfer_cycles

    span = last - first + 1
    print(f"run: {cycles} clock cycles; transfer: cycles {first} to {last}, {span} cycles, "
          f"{100 * span / cycles:.1f}% of the run")
    print()
    print(f"{'instance':58} {'port':6} {'accesses':>9} {'duty':>7} {'in transfer':>12}")
    for row in table.sort_values(["group", "instance", "port"]).itertuples():
        print(f"{row.instance:58} {row.port_name:6} {row.accesses:9d} {100 * row.duty:6.2f}% "
              f"{100 * row.transfer_duty:11.2f}%")
    print()
    print(f"{'group':14} {'port':6} {'macros':>6} {'min':>7} {'max':>7} {'mean':>7}   "
          f"{'transfer min':>12} {'max':>7} {'mean':>7}")
    order = [group for _, group in GROUPS]
    summary = table.groupby(["group", "port_name"], sort=False)
    for (group, port), part in sorted(summary, key=lambda item: (order.index(item[0][0])
                                                                 if item[0][0] in order else 99, item[0][1])):
        print(f"{group:14} {port:6} {len(part):6d} {100 * part.duty.min():6.2f}% {100 * part.duty.max():6.2f}% "
              f"{100 * part.duty.mean():6.2f}%   {100 * part.transfer_duty.min():11.2f}% "
              f"{100 * part.transfer_duty.max():6.2f}% {100 * part.transfer_duty.mean():6.2f}%")

    if args.tsv:
        table[["instance", "group", "port", "port_name", "accesses", "cycles", "duty", "transfer_accesses",
               "transfer_cycles", "transfer_duty"]].to_csv(args.tsv, sep="\t", index=False)


if __name__ == "__main__":
    main()
