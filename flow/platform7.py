#!/usr/bin/env python3
"""Seven-layer ASAP7 platform, made from the installed one by removal alone."""

import argparse
import os
import re
import shutil
import sys

REMOVED_METALS = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED = set(REMOVED_METALS + REMOVED_CUTS)

# extraction rules number the metals 1 to 10 (Pad is 10)
TOP_METAL = 7
RULES_LAYER_COUNT = 10

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RULES = "rcx_patterns.rules"
LAYER_RC = "setRC.tcl"
TRACKS = "openRoad/make_tracks.tcl"
KLAYOUT_TECH = "KLayout/asap7.lyt"
EDITED = [TECH_LEF, RULES, LAYER_RC, TRACKS, KLAYOUT_TECH]


def lef_blocks(lines):
    """Yield (kind, name, first, last) for LAYER, VIA and VIARULE blocks."""
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if start is None:
            if len(words) >= 2 and words[0] in ("LAYER", "VIA", "VIARULE") and ";" not in line:
                start = (words[0], words[1], number)
        elif len(words) >= 2 and words[0] == "END" and words[1] != "DIST":
            if words[1] == start[1] or start[0] == "VIARULE":
                yield start[0], start[1], start[2], number
                start = None


def block_layers(lines):
    return {line.split()[1] for line in lines if re.match(r"\s*LAYER\s+\S+\s*;", line)}


def edit_tech_lef(text, log):
    lines = text.splitlines(keepends=True)
    drop = set()
    for kind, name, first, last in lef_blocks(lines):
        body = lines[first:last + 1]
        if kind == "LAYER" and name in REMOVED:
            reason = "layer"
        elif kind in ("VIA", "VIARULE") and block_layers(body) & REMOVED:
            reason = "uses " + " ".join(sorted(block_layers(body) & REMOVED))
        else:
            continue
        drop.update(range(first, last + 1))
        log.append(f"{TECH_LEF}: removed {kind} {name} ({reason})")
    kept = [line for number, line in enumerate(lines) if number not in drop]
    out = "".join(kept)
    left = [name for name in REMOVED if re.search(rf"\b{name}\b", re.sub(r"#.*", "", out))]
    if left:
        sys.exit(f"platform7: {TECH_LEF} still names {' '.join(sorted(left))}")
    return out


def edit_rules(text, log):
    # blocks start with a line "Metal N SECTION [K] [UNDER J]"
    lines = text.splitlines(keepends=True)
    blocks = []
    current = []
    for line in lines:
        if line.startswith("Metal ") or line.startswith("END DensityModel"):
            blocks.append(current)
            current = []
        current.append(line)
    blocks.append(current)

    out = []
    removed = {"metal": 0, "table": 0, "emptied": 0}
    for block in blocks:
        if not block:
            continue
        head = block[0].split()
        if head[0] != "Metal":
            out.extend(block)
            continue
        metal = int(head[1])
        others = [int(word) for word in head[3:] if word.isdigit()]
        section = head[2]
        if metal > TOP_METAL:
            removed["metal"] += 1
            continue
        if any(other > TOP_METAL for other in others):
            removed["table"] += 1
            continue
        if metal == TOP_METAL and len(head) == 3 and section in ("UNDER", "DIAGUNDER"):
            # the top metal has nothing above it, as the old top metal had
            out.append(block[0])
            out.append("WIDTH Table 0 entries: \n\n")
            removed["emptied"] += 1
            continue
        if metal == TOP_METAL and len(head) == 3 and section == "OVERUNDER":
            removed["emptied"] += 1
            continue
        out.extend(block)
    result = "".join(out)
    result, count = re.subn(rf"^LayerCount {RULES_LAYER_COUNT}$", f"LayerCount {TOP_METAL}",
                            result, flags=re.M)
    if count != 1:
        sys.exit(f"platform7: {RULES} has no 'LayerCount {RULES_LAYER_COUNT}'")
    log.append(f"{RULES}: LayerCount {RULES_LAYER_COUNT} -> {TOP_METAL}")
    log.append(f"{RULES}: removed {removed['metal']} sections of metals 8 to 10")
    log.append(f"{RULES}: removed {removed['table']} tables of lower metals against metals 8 to 10")
    log.append(f"{RULES}: emptied or removed {removed['emptied']} sections above metal 7")
    return result


def drop_lines(path, text, pattern, log):
    kept = []
    for line in text.splitlines(keepends=True):
        if re.search(pattern, line):
            log.append(f"{path}: removed '{line.strip()}'")
        else:
            kept.append(line)
    return "".join(kept)


def edit_klayout_tech(text, log):
    names = "|".join(sorted(REMOVED))

    def keep_entry(entry):
        layer = entry.strip("'").split(":")[0].strip().split(".")[0]
        return layer not in REMOVED

    def map_entries(match):
        entries = re.findall(r"'[^']*'", match.group(1))
        kept = [entry for entry in entries if keep_entry(entry)]
        log.append(f"{KLAYOUT_TECH}: removed {len(entries) - len(kept)} LEF/DEF layer-map entries")
        return "layer_map(" + ";".join(kept) + ")"

    text = re.sub(r"layer_map\(('[^)]*)\)", map_entries, text)
    text = drop_lines(KLAYOUT_TECH, text,
                      rf"<connection>[^<]*\b({names})\b[^<]*</connection>", log)
    text = drop_lines(KLAYOUT_TECH, text, rf"<symbols>({names})=", log)
    return text


def link_tree(source, target):
    os.makedirs(target, exist_ok=True)
    for name in sorted(os.listdir(source)):
        path = os.path.join(source, name)
        link = os.path.join(target, name)
        if os.path.lexists(link):
            if os.path.islink(link) or os.path.isfile(link):
                os.remove(link)
            else:
                shutil.rmtree(link)
        os.symlink(path, link)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = os.path.realpath(args.source)
    output = os.path.abspath(args.output)
    if output.startswith(source):
        sys.exit("platform7: the output must lie outside the installed platform")
    if os.path.isdir(output):
        shutil.rmtree(output)

    # unchanged files are links into the installed platform
    link_tree(source, output)
    for folder in sorted({os.path.dirname(path) for path in EDITED if os.path.dirname(path)}):
        os.remove(os.path.join(output, folder))
        link_tree(os.path.join(source, folder), os.path.join(output, folder))

    log = []
    for path in EDITED:
        with open(os.path.join(source, path)) as handle:
            text = handle.read()
        if path == TECH_LEF:
            text = edit_tech_lef(text, log)
        elif path == RULES:
            text = edit_rules(text, log)
        elif path == LAYER_RC:
            text = drop_lines(path, text, rf"-(via|layer)\s+({'|'.join(sorted(REMOVED))})\b", log)
        elif path == TRACKS:
            text = drop_lines(path, text, rf"make_tracks\s+({'|'.join(sorted(REMOVED))})\b", log)
        elif path == KLAYOUT_TECH:
            text = edit_klayout_tech(text, log)
        target = os.path.join(output, path)
        os.remove(target)
        with open(target, "w") as handle:
            handle.write(text)

    # routing-layer settings come from config.mk; they must stop at M7
    with open(os.path.join(source, "config.mk")) as handle:
        settings = handle.read()
    top = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*(\S+)", settings)
    if not top or top.group(1) in REMOVED:
        sys.exit("platform7: config.mk routes above M7")
    log.append(f"config.mk: unchanged, MAX_ROUTING_LAYER is {top.group(1)}")

    with open(os.path.join(output, "changes.txt"), "w") as handle:
        handle.write("\n".join(log) + "\n")
    print("\n".join(log))
    print(f"platform7: seven-layer platform in {output}")


if __name__ == "__main__":
    main()
