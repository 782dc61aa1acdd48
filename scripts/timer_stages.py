import argparse
import re
import sys
from pathlib import Path

CHECKS = [("setup", "SS"), ("hold", "FF")]
STAGE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock uncertainty|clock reconvergence pessimism|"
                  r"library (?:setup|hold) time|input external delay|output external delay)")


def worst(folder, name, timer):
    path = folder / f"{name}_{timer}.txt"
    try:
        slack, start, end = path.read_text().strip().split("\t")
        return float(slack), start, end
    except (OSError, ValueError):
        return None


def stages(report):
    """Rows (key, delay, time) of a full_clock_expanded report, keyed by the side of the
    check and the pin, so that the launch and capture paths line up separately."""
    rows = []
    side = "data"
    seen = {}
    for line in report.splitlines():
        if "data arrival time" in line:
            side = "capture"
            continue
        if re.search(r"slack \((MET|VIOLATED)\)", line):
            rows.append(("slack", None, float(line.split()[0])))
            break
        step = STEP.match(line)
        if step:
            key = (side, step.group(3))
        else:
            stage = STAGE.match(line)
            if not stage:
                continue
            numbers = stage.group(1).split()
            if len(numbers) < 2:
                continue
            step = (numbers[-2], numbers[-1])
            key = (side, f"{stage.group(3)} {stage.group(2)}")
            seen[key] = seen.get(key, 0) + 1
            if seen[key] > 1:
                key = (side, f"{key[1]} #{seen[key]}")
            rows.append((key, float(step[0]), float(step[1])))
            continue
        rows.append((key, float(step.group(1)), float(step.group(2))))
    return rows


def table(first, second, names):
    by_key = {key: (delay, time) for key, delay, time in second}
    lines = [f"{'stage':64} {names[0]:>9} {names[1]:>9} {'diff':>7} {names[0]:>9} {names[1]:>9}",
             f"{'':64} {'delay':>9} {'delay':>9} {'':>7} {'time':>9} {'time':>9}"]
    for key, delay, time in first:
        if key == "slack":
            other = next((t for k, d, t in second if k == "slack"), None)
            lines.append(f"{'slack':64} {'':>9} {'':>9} {other - time if other is not None else float('nan'):7.2f} "
                         f"{time:9.2f} {other if other is not None else float('nan'):9.2f}")
            continue
        label = f"{key[0][:4]} {key[1]}"[:64]
        if key in by_key:
            other_delay, other_time = by_key[key]
            lines.append(f"{label:64} {delay:9.2f} {other_delay:9.2f} {other_delay - delay:7.2f} {time:9.2f} {other_time:9.2f}")
        else:
            lines.append(f"{label:64} {delay:9.2f} {'-':>9} {'':>7} {time:9.2f} {'-':>9}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--limit", type=float, default=1.0)
    parser.add_argument("--timers", nargs=2, default=["openroad", "router"])
    args = parser.parse_args()

    failures = 0
    first, second = args.timers
    print(f"{'check':12} {first:>10} {second:>10} {'diff':>8}  endpoint")
    for check, corner in CHECKS:
        name = f"{check}_{corner}"
        results = [worst(args.folder, name, timer) for timer in args.timers]
        if None in results:
            missing = [timer for timer, result in zip(args.timers, results) if result is None]
            print(f"FAIL timer correlation: no {check} result at {corner} from {' and '.join(missing)}")
            failures += 1
            continue
        difference = results[1][0] - results[0][0]
        print(f"{check + ' ' + corner:12} {results[0][0]:10.3f} {results[1][0]:10.3f} {difference:8.3f}  {results[0][2]}")
        if abs(difference) > args.limit:
            print(f"FAIL timer correlation: {check} at {corner} differs by {difference:.3f} ps, more than {args.limit} ps")
            failures += 1

        # stage by stage on the sign-off timer's worst path
        base = args.folder / f"{name}_{first}.rpt"
        same = results[1][1:] == results[0][1:]
        other = args.folder / (f"{name}_{second}.rpt" if same else f"{name}_{second}_forced.rpt")
        if base.exists() and other.exists():
            lines = table(stages(base.read_text()), stages(other.read_text()), args.timers)
            (args.folder / f"stages_{name}.txt").write_text("\n".join(lines) + "\n")
        else:
            print(f"FAIL timer correlation: no path report of {check} at {corner} for the stage table")
            failures += 1

    if failures:
        print(f"timer correlation: {failures} failures")
        return 1
    print("timer correlation: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
