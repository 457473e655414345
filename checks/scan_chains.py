#!/usr/bin/env python3
# ============================================================================
# scan_chains.py    Scan chains traced through the final netlists
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_design

PASSING = ("BUF", "HB", "INV")
LIMIT = 100000


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def chain_successors(design, net, port_of):
    """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for name, pin in design.loads.get(net, []):
            cell = design.cells[name][0]
            if pin == "SI" and is_scan_flop(cell):
                found.append(("flop", name, inverted))
            elif cell.startswith(PASSING):
                output = design.cells[name][1].get("Y")
                if output is not None:
                    waiting.append((output, inverted ^ cell.startswith("INV")))
    return found


def clock_source(design, net, port_of):
    for depth in range(64):
        for port in port_of.get(net, []):
            return port
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return ""
        name, pin = drivers[0]
        cell, pins = design.cells[name]
        if cell.startswith(PASSING):
            net = pins.get("A")
        elif cell.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return ""
        if net is None:
            return ""
    return ""


def trace(design, number, port_of):
    """Flops of chain number from scan_in to scan_out, and the inversion of the path."""
    start = design.top_ports.get("scan_in[%d]" % number)
    if start is None:
        return None, 0, "no port scan_in[%d]" % number
    flops = []
    on_chain = set()
    inverted = 0
    net = start
    while len(flops) <= LIMIT:
        successors = chain_successors(design, net, port_of)
        if len(successors) != 1:
            return flops, inverted, "%d successors after %d flops" % (len(successors), len(flops))
        kind, name, inversion = successors[0]
        inverted ^= inversion
        if kind == "port":
            if name != "scan_out[%d]" % number:
                return flops, inverted, "ends at %s" % name
            return flops, inverted, ""
        if name in on_chain:
            return flops, inverted, "loops at %s" % name
        flops.append(name)
        on_chain.add(name)
        inverted ^= 1
        net = design.cells[name][1].get("QN")
        if net is None:
            return flops, inverted, "open QN at %s" % name
    return flops, inverted, "longer than %d flops" % LIMIT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--svh", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    try:
        design = read_design([args.slice, args.top], "tbu_top", flow_home)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print("scan_chains: FAIL, netlist not read: %s" % error)
        return 1

    port_of = {}
    for port, net in design.top_ports.items():
        port_of.setdefault(net, []).append(port)
    numbers = sorted(int(port[8:-1]) for port in design.top_ports if port.startswith("scan_in["))
    if not numbers:
        print("scan_chains: FAIL, the top has no scan_in port")
        return 1

    misses = []
    chains = {}
    chained = set()
    print("Scan chains of the final netlists")
    print("  %-6s %-10s %7s  %-8s %s" % ("chain", "level", "flops", "clock", "path"))
    for number in numbers:
        flops, inverted, problem = trace(design, number, port_of)
        if problem or not flops:
            misses.append("chain %d: %s" % (number, problem or "no flops"))
            print("  %-6d %-10s %7s  %-8s broken, %s" % (number, "", len(flops or []), "", problem or "no flops"))
            continue
        level = flops[0].split("/")[0] if flops[0].startswith("u_slice") else "top"
        clocks = {clock_source(design, design.cells[name][1].get("CLK"), port_of) for name in flops}
        clock = " ".join(sorted(clocks))
        if len(clocks) != 1 or "" in clocks:
            misses.append("chain %d holds flops of clocks '%s'" % (number, clock))
        if level == "top":
            strays = [name for name in flops if name.startswith("u_slice")]
        else:
            strays = [name for name in flops if not name.startswith(level + "/")]
        if strays:
            misses.append("chain %d runs through %s and %s" % (number, level, strays[0]))
        if "reset_sync" in flops[-1] and "stage1" in flops[-1]:
            misses.append("chain %d ends on the synchronizer stage %s" % (number, flops[-1]))
        chained.update(flops)
        chains[number] = (level, clock, len(flops), inverted)
        print("  %-6d %-10s %7d  %-8s %s" % (number, level, len(flops), clock, "inverting" if inverted else "upright"))

    scan_flops = [name for name, (cell, pins) in design.cells.items() if is_scan_flop(cell)]
    off_chain = [name for name in scan_flops if name not in chained]
    print("  %d scan flops, %d on chains, %d on none" % (len(scan_flops), len(chained), len(off_chain)))
    for name in off_chain[:5]:
        print("      on no chain: %s" % name)
    if off_chain:
        misses.append("%d scan flops on no chain" % len(off_chain))

    # Chains of one level and clock are balanced when the stitcher splits them.
    groups = {}
    for number, (level, clock, length, inverted) in chains.items():
        key = ("slice" if level.startswith("u_slice") else "top", clock)
        groups.setdefault(key, []).append(length)
    for (level, clock), lengths in sorted(groups.items()):
        spread = max(lengths) - min(lengths)
        print("  %-6s %-5s chains %2d, %d to %d flops" % (level, clock, len(lengths), min(lengths), max(lengths)))
        if spread > 1:
            misses.append("%s chains on %s differ by %d flops" % (level, clock, spread))

    os.makedirs(os.path.dirname(os.path.abspath(args.svh)), exist_ok=True)
    with open(args.svh, "w") as handle:
        handle.write("// Generated by checks/scan_chains.py\n")
        handle.write("chain_count = %d;\n" % (max(numbers) + 1))
        for number in numbers:
            length, inverted = chains[number][2:] if number in chains else (0, 0)
            handle.write("chain_length[%d] = %d;\n" % (number, length))
            handle.write("chain_inverted[%d] = %d;\n" % (number, inverted))

    if misses:
        print("scan_chains: FAIL, %s" % "; ".join(misses))
        return 1
    print("scan_chains: PASS, %d chains" % len(chains))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("scan_chains: FAIL, stopped: %r" % error)
        sys.exit(1)
