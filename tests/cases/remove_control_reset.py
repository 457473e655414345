#!/usr/bin/env python3
# ============================================================================
# remove_control_reset.py    Top netlist with one control flop unreset
# ============================================================================
# Writes a copy of a top netlist in which the register nearest to an output
# port (tile_start_ready unless --port names another) no longer takes its
# reset. Its D input is fed from its own QN through a new inverter, so it
# keeps its power-up value, as a register without reset does while idle.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../checks"))
from netlist import read_design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="tile_start_ready")
    args = parser.parse_args()

    design = read_design([args.slice, args.top], "tbu_top", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    # Nearest register behind the port, by a search through its fan-in
    waiting = [design.top_ports[args.port]]
    seen = set()
    flop = None
    while waiting and flop is None:
        net = waiting.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.drivers.get(net, []):
            cell, pins = design.cells[name]
            if cell.startswith("SDFH") and not name.startswith("u_slice"):
                flop = name
                break
            waiting.extend(other for port, other in pins.items() if port != pin)
    if flop is None:
        print("remove_control_reset: no register behind %s" % args.port)
        return 1

    text = open(args.top).read()
    head = re.search(r"^ \w+ \\?%s\s+\(" % re.escape(flop), text, flags=re.M)
    if head is None:
        print("remove_control_reset: %s is not in %s" % (flop, args.top))
        return 1
    end = text.index(");", head.end())
    block = text[head.start():end]
    output_net = re.search(r"\.QN\(([^)]*)\)", block).group(1)
    block, count = re.subn(r"\.D\([^)]*\)", ".D(reset_removed_hold)", block)
    if count != 1:
        print("remove_control_reset: D of %s not found" % flop)
        return 1
    hold = " INVx1_ASAP7_75t_R reset_removed_inverter (.A(%s), .Y(reset_removed_hold));\n" % output_net
    top_end = text.index("endmodule", head.end())
    edited = (text[:head.start()] + " wire reset_removed_hold;\n" + block +
              text[end:top_end] + hold + text[top_end:])
    with open(args.out, "w") as output:
        output.write(edited)
    print("remove_control_reset: %s, behind %s, keeps its power-up value in %s" % (flop, args.port, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
