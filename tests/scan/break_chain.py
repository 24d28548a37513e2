#!/usr/bin/env python3
"""Copy a netlist with one pin of the middle flop of a chain tied low."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--pin", choices=("SI", "SE"), required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.read_netlist(arguments.netlist)
    flops, _, _, problem = scan_chains.trace_chain(netlist, arguments.chain)
    if problem is not None or len(flops) < 3:
        sys.exit(f"chain {arguments.chain} of {arguments.netlist} is not whole: {problem}")
    target = flops[len(flops) // 2]

    instance = next(instance for instance in netlist.instances if instance.name == target)
    statement = netlist.text[instance.start:instance.end]
    tied, count = re.subn(rf"\.{arguments.pin}\([^()]*\)", f".{arguments.pin}(1'b0)", statement)
    if count != 1:
        sys.exit(f"{target} has {count} {arguments.pin} connections")
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text[:instance.start] + tied + netlist.text[instance.end:])
    print(f"chain {arguments.chain}: {target}/{arguments.pin} tied low (flop {len(flops) // 2} of {len(flops)})")


if __name__ == "__main__":
    main()
