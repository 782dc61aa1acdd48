#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def read_slack(report, check):
    text = open(report).read()
    found = re.findall(rf"^worst slack {check} (-?\d+(?:\.\d+)?)\s*$", text, re.M)
    if not found:
        sys.exit(f"check_route: no 'worst slack {check}' line in {report}")
    return float(found[-1])


def read_markers(report):
    text = open(report).read()
    return len(re.findall(r"^\s*violation type:", text, re.M))


parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="final timing report of the flow")
parser.add_argument("--drc", required=True, action="append", help="router violation report, once for each routing step")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

keys = pending_keys(arguments.pending)
slack = read_slack(arguments.timing, "max")
hold = read_slack(arguments.timing, "min")
markers = sum(read_markers(report) for report in arguments.drc)
failures = 0

if slack < 0 and "flow_setup_slack" not in keys:
    print(f"fail setup: worst slack {slack} ps at SS after routing")
    failures += 1
else:
    print(f"{'pass' if slack >= 0 else 'listed'} setup: worst slack {slack} ps at SS after routing")

if hold < 0 and "flow_hold_slack" not in keys:
    print(f"fail hold: worst slack {hold} ps after routing")
    failures += 1
else:
    print(f"{'pass' if hold >= 0 else 'listed'} hold: worst slack {hold} ps after routing")

if markers > 0 and "flow_router_drc" not in keys:
    print(f"fail router: {markers} violations")
    failures += 1
else:
    print(f"{'pass' if markers == 0 else 'listed'} router: {markers} violations")

print(f"route check: {'fail' if failures else 'pass'}")
sys.exit(1 if failures else 0)
