#!/usr/bin/env python3
"""Check a scan chain list against its netlist and print the testbench plusargs."""

import re
import sys

CHAIN_COUNT = 8
CLOCKS = ("clk", "hclk")

HEADER = re.compile(
    r"chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] link_um (\d+)$"
)
INSTANCE = re.compile(r"^\s+(SDF\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


# the list escapes the brackets of a database name, the netlist writes an
# escaped identifier, and both are compared bare
def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("chain "):
                match = HEADER.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed header: {line}")
                index, clock, length, scan_in, scan_out, _ = match.groups()
                if not index == scan_in == scan_out:
                    fail(f"{path}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
                if clock not in CLOCKS:
                    fail(f"{path}:{number}: chain {index} shifts on {clock}")
                chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(plain(line.strip()))
            elif line.strip():
                fail(f"{path}:{number}: unparsed line: {line}")
    return chains


def main():
    if len(sys.argv) != 3:
        fail("usage: chain_list.py NETLIST CHAINS")
    netlist_path, chains_path = sys.argv[1:]

    try:
        chains = read_chains(chains_path)
        with open(netlist_path) as handle:
            netlist = handle.read()
    except OSError as error:
        fail(str(error))

    # header against members
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        fail(f"{chains_path} does not hold chains 0 to {CHAIN_COUNT - 1} in order")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['index']}: header length {chain['length']}, {len(chain['flops'])} flops listed")
        if chain["length"] == 0:
            fail(f"chain {chain['index']} is empty")

    # every scan flop of the netlist listed exactly once
    scan_flops = {plain(name) for _, name in INSTANCE.findall(netlist)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    repeated = len(listed) - len(set(listed))
    if repeated:
        fail(f"{repeated} flops are listed more than once")
    unknown = [flop for flop in listed if flop not in scan_flops]
    if unknown:
        fail(f"{len(unknown)} listed flops are not scan flops of the netlist, first {unknown[0]}")
    missing = scan_flops - set(listed)
    if missing:
        fail(f"{len(missing)} scan flops of the netlist are in no chain, first {sorted(missing)[0]}")

    arguments = []
    for chain in chains:
        arguments.append(f"+length{chain['index']}={chain['length']}")
        arguments.append(f"+clock{chain['index']}={CLOCKS.index(chain['clock'])}")
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
