#!/usr/bin/env python3
"""Hold a worst-path list to the sign-off report: the worst path into registers and
macros, and the worst into outputs, each against the sign-off's own item."""
import argparse
import json
import re
import sys


def read_list(path):
    paths = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[1].startswith("group"):
        sys.exit(f"FAIL paths compare: {path} is not a worst-path list")
    for line in lines[2:]:
        fields = line[20:].split()
        try:
            paths.append((line[:20].strip(), float(fields[0]), fields[1], fields[2]))
        except (IndexError, ValueError):
            sys.exit(f"FAIL paths compare: unread line in {path}: {line}")
    return paths


def item_slack(report, name):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            found = re.match(r"(-?[0-9.]+) ns", item["text"])
            if found:
                return float(found.group(1)) * 1000.0, item["text"]
    sys.exit(f"FAIL paths compare: no item {name} in the sign-off report")


parser = argparse.ArgumentParser()
parser.add_argument("listed", help="worst-path list")
parser.add_argument("report", help="sign-off report.json")
parser.add_argument("--check", choices=["setup", "hold"], required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--beside", help="another timer's list, printed group by group")
parser.add_argument("--tolerance", type=float, default=0.5)
args = parser.parse_args()

listed = read_list(args.listed)
with open(args.report) as handle:
    report = json.load(handle)

# an endpoint without a hierarchy separator is a port
failures = []
for kind, item in (("registers and macros", f"{args.check}/func/{args.corner}"),
                   ("outputs", f"output_{args.check}/func/{args.corner}")):
    chosen = [path for path in listed if ("/" in path[3]) == (kind != "outputs")]
    if not chosen:
        failures.append(f"no path into {kind} in {args.listed}")
        continue
    worst = min(chosen, key=lambda path: path[1])
    signoff, text = item_slack(report, item)
    print(f"into {kind:21s} listed {worst[1]:7.1f}  sign-off {signoff:7.1f}  ({item}: {text})")
    if abs(worst[1] - signoff) > args.tolerance:
        failures.append(f"{kind}: {worst[1]:.1f} ps listed against {signoff:.1f} ps at sign-off")

if args.beside:
    beside = read_list(args.beside)
    print("worst of each group, listed against the other timer")
    for group in dict.fromkeys(path[0] for path in listed):
        mine = min(path[1] for path in listed if path[0] == group)
        others = [path[1] for path in beside if path[0] == group]
        other = f"{min(others):7.1f}" if others else "   none"
        print(f"  {group:20s} {mine:7.1f} {other}")

for message in failures:
    print(f"FAIL paths compare: {message}")
if failures:
    sys.exit(1)
print("paths compare: pass")
