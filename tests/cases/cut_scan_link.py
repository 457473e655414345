#!/usr/bin/env python3
# ============================================================================
# cut_scan_link.py    Slice netlist with one scan link cut
# ============================================================================
# Writes a copy of a slice netlist in which the 100th flop of chain 0 has its
# scan input (--pin SI) or its scan enable (--pin SE) tied low. A cut SI
# breaks the chain for the tracer. A cut SE leaves the chain whole, so only
# the shift simulation can see that the flop takes its functional input.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../checks"))
from netlist import read_design
from scan_chains import chain_successors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", choices=("SI", "SE"), default="SI")
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    design = read_design([args.slice], "tbu_slice", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    port_of = {}
    for port, net in design.top_ports.items():
        port_of.setdefault(net, []).append(port)

    net = design.top_ports["scan_in[0]"]
    for step in range(args.position):
        kind, name, inversion = chain_successors(design, net, port_of)[0]
        net = design.cells[name][1]["QN"]

    text = open(args.slice).read()
    head = re.search(r"^ \w+ \\?%s\s+\(" % re.escape(name), text, flags=re.M)
    end = text.index(");", head.end())
    block = text[head.start():end]
    cut, count = re.subn(r"\.%s\([^)]*\)" % args.pin, ".%s(1'b0)" % args.pin, block)
    if count != 1:
        print("cut_scan_link: %s of %s not found" % (args.pin, name))
        return 1
    with open(args.out, "w") as output:
        output.write(text[:head.start()] + cut + text[end:])
    print("cut_scan_link: %s of %s (flop %d of chain 0) tied low in %s" % (args.pin, name, args.position, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
