#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"^-\s+(\S+)(.*?);\s*$", re.MULTILINE | re.DOTALL)
START = re.compile(r"\+\s*START\s+PIN\s+scan_in\[(\d+)\]")
STOP = re.compile(r"\+\s*STOP\s+PIN\s+scan_out\[(\d+)\]")
PARTITION = re.compile(r"\+\s*PARTITION\s+(\S+)")
LINK = re.compile(r"\(\s*IN\s+\S+\s*\)\s*\(\s*OUT\s+\S+\s*\)")


def read_chains(path):
    text = open(path).read()
    section = re.search(r"^SCANCHAINS\s+(\d+)\s*;(.*?)^END SCANCHAINS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit(f"read_chains: no SCANCHAINS section in {path}")
    chains = []
    for match in CHAIN.finditer(section.group(2)):
        name, body = match.groups()
        start = START.search(body)
        stop = STOP.search(body)
        partition = PARTITION.search(body)
        if not (start and stop and partition):
            sys.exit(f"read_chains: {name} lacks a start pin, a stop pin or a partition")
        if start.group(1) != stop.group(1):
            sys.exit(f"read_chains: {name} runs from scan_in[{start.group(1)}] to scan_out[{stop.group(1)}]")
        chains.append({"name": name, "port": int(start.group(1)), "clock": partition.group(1),
                       "length": len(LINK.findall(body))})
    if len(chains) != int(section.group(1)):
        sys.exit(f"read_chains: {section.group(1)} chains declared, {len(chains)} found")
    return sorted(chains, key=lambda chain: chain["port"])


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a DEF file as parameters of the scan bench.")
    parser.add_argument("def_file")
    parser.add_argument("--clock", action="append", required=True, help="clock port, in the bench's order")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.def_file)
    ports = [chain["port"] for chain in chains]
    if ports != list(range(len(chains))):
        sys.exit(f"read_chains: scan ports {ports} are not 0 to {len(chains) - 1}")
    for chain in chains:
        if chain["clock"] not in args.clock:
            sys.exit(f"read_chains: {chain['name']} is on {chain['clock']}, which is no clock port")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(args.output, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {array(chain['length'] for chain in chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH_MAX = {max(chain['length'] for chain in chains)};\n")
        out.write(f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = "
                  f"{array(args.clock.index(chain['clock']) for chain in chains)};\n")

    for chain in chains:
        print(f"{chain['name']:8} scan_in[{chain['port']}] {chain['clock']:9} {chain['length']:5}")


if __name__ == "__main__":
    main()
