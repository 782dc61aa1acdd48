#!/usr/bin/env python3

import argparse
import collections
import gzip
import math
import sys


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0


def read_spef(path):
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    nets = {}
    scale = {"cap": 1.0, "res": 1.0}
    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    resistor_values = collections.Counter()
    section = None
    net = None

    def name_of(token):
        base = token.split(":")[0] if token.startswith("*") else token
        return names.get(base, base)

    with opener(path, "rt") as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale["cap"] = float(words[1]) * units[words[2].upper()]
            elif key == "*R_UNIT":
                scale["res"] = float(words[1]) * units[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net = Net(float(words[2]) * scale["cap"])
                nets[name_of(words[1])] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif net is not None and section == "*CAP":
                value = float(words[-1]) * scale["cap"]
                if len(words) == 3:
                    net.ground += value
                else:
                    net.coupling += value
            elif net is not None and section == "*RES":
                value = float(words[3]) * scale["res"]
                net.resistance += value
                net.resistors += 1
                resistor_values[round(value, 2)] += 1
    return nets, resistor_values


def percentile(values, share):
    if not values:
        return float("nan")
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="compare two SPEF files of one layout net by net")
    parser.add_argument("first", help="SPEF taken as the reference (e.g. sign-off's)")
    parser.add_argument("second", help="SPEF compared with it")
    parser.add_argument("--labels", default="first,second")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to list one by one")
    parser.add_argument("--worst", type=int, default=10, help="nets listed by largest difference")
    parser.add_argument("--cap-limit", type=float, help="largest total capacitance difference of the sum, in %%")
    parser.add_argument("--res-limit", type=float, help="largest resistance difference of the sum, in %%")
    args = parser.parse_args()
    labels = args.labels.split(",")

    # resistors counted by value show cut resistances that one file lacks
    try:
        first, first_values = read_spef(args.first)
        second, second_values = read_spef(args.second)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spef compare: {error}")
        return 1

    shared = sorted(set(first) & set(second))
    print(f"nets: {len(first)} in {labels[0]}, {len(second)} in {labels[1]}, {len(shared)} in both")
    if not shared:
        print("FAIL spef compare: no nets in common")
        return 1

    # the sums use only the nets of both files
    print(f"{'sum over shared nets':28s} {labels[0]:>14s} {labels[1]:>14s} {'diff %':>8s}")
    sums = {}
    for field, unit, factor in (("total", "pF", 1.0), ("ground", "pF", 1.0), ("coupling", "pF", 1.0),
                                ("resistance", "kohm", 1e-3), ("resistors", "", 1.0)):
        a = sum(getattr(first[name], field) for name in shared) * factor
        b = sum(getattr(second[name], field) for name in shared) * factor
        diff = 100.0 * (b - a) / a if a else float("nan")
        sums[field] = diff
        print(f"{field + (' (' + unit + ')' if unit else ''):28s} {a:14.3f} {b:14.3f} {diff:+8.2f}")

    # per-net spread, on nets with enough wire to matter
    for field, floor in (("total", 1e-4), ("resistance", 10.0)):
        ratios = [getattr(second[name], field) / getattr(first[name], field) - 1.0
                  for name in shared if getattr(first[name], field) > floor]
        if ratios:
            print(f"per-net {field} diff %: median {100 * percentile(ratios, 0.5):+.2f}, "
                  f"5% {100 * percentile(ratios, 0.05):+.2f}, 95% {100 * percentile(ratios, 0.95):+.2f} "
                  f"({len(ratios)} nets)")

    print(f"most frequent resistor values (ohm): {labels[0]}: "
          + ", ".join(f"{value:g} x{count}" for value, count in first_values.most_common(6)))
    print(f"most frequent resistor values (ohm): {labels[1]}: "
          + ", ".join(f"{value:g} x{count}" for value, count in second_values.most_common(6)))

    for field, unit, factor in (("total", "fF", 1e3), ("resistance", "ohm", 1.0)):
        ranked = sorted(shared, key=lambda name: -abs(getattr(second[name], field) - getattr(first[name], field)))
        print(f"largest {field} differences ({unit}):")
        for name in ranked[:args.worst]:
            a = getattr(first[name], field) * factor
            b = getattr(second[name], field) * factor
            print(f"  {name:60s} {a:10.3f} {b:10.3f} {b - a:+10.3f}")

    for name in args.nets:
        if name not in first or name not in second:
            print(f"net {name}: not in both files")
            continue
        a, b = first[name], second[name]
        print(f"net {name}: total {a.total * 1e3:.3f} / {b.total * 1e3:.3f} fF, coupling "
              f"{a.coupling * 1e3:.3f} / {b.coupling * 1e3:.3f} fF, resistance {a.resistance:.1f} / "
              f"{b.resistance:.1f} ohm in {a.resistors} / {b.resistors} resistors")

    failed = False
    for limit, field in ((args.cap_limit, "total"), (args.res_limit, "resistance")):
        if limit is not None and (math.isnan(sums[field]) or abs(sums[field]) > limit):
            print(f"FAIL spef compare: {field} differs by {sums[field]:+.2f}%, more than {limit}%")
            failed = True
    if failed:
        return 1
    print("spef compare: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
