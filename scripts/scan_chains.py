#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
CONFIG_CHAIN = 15
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"FAIL scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    # without the escapes of Verilog and of the layout database
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    current = None
    try:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                if line.startswith("#") or not line.strip():
                    continue
                header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
                if header:
                    current = int(header.group(1))
                    if current in chains:
                        fail(f"{path}:{number}: chain {current} is listed twice")
                    chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                elif line.startswith("  ") and current is not None and len(line.split()) == 1:
                    chains[current]["flops"].append(plain(line.strip()))
                else:
                    fail(f"{path}:{number}: cannot read '{line.rstrip()[:80]}'")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return chains


def read_scan_flops(path):
    flops = set()
    try:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1).startswith("SDFH"):
                    flops.add(plain(match.group(2)))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return flops


def main():
    parser = argparse.ArgumentParser(description="the scan chain list against a netlist; prints the chain lengths as plusargs")
    parser.add_argument("chains", help="chain list of the scan stitching")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"the list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    flops = read_scan_flops(arguments.netlist)
    if not flops:
        fail(f"{arguments.netlist} has no scan flop")

    listed = set()
    for number, chain in sorted(chains.items()):
        clock = "cfg_clk" if number == CONFIG_CHAIN else "clk"
        if chain["clock"] != clock:
            fail(f"chain {number} is on {chain['clock']}, not {clock}")
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {number} gives {chain['length']} flops and lists {len(chain['flops'])}")
        for flop in chain["flops"]:
            if flop in listed:
                fail(f"{flop} is listed twice")
            if flop not in flops:
                fail(f"{flop} of chain {number} is no scan flop of the netlist")
            listed.add(flop)
    if listed != flops:
        unlisted = sorted(flops - listed)
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {unlisted[0]}")

    print(" ".join(f"+chain_length_{number}={chain['length']}" for number, chain in sorted(chains.items())))


if __name__ == "__main__":
    main()
