#!/usr/bin/env python3
# ============================================================================
# slice_budgets.py    Slice port budgets by mode, as a table
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def port_entries(config):
    """[[timing.port]] entries of a sign-off configuration and its includes"""
    data = tomllib.loads(Path(config).read_text())
    variables = data.get("vars", {})
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    entries = []
    for include in includes:
        for name, value in variables.items():
            include = include.replace("$" + name, value)
        entries += tomllib.loads(Path(include).read_text()).get("timing", {}).get("port", [])
    return entries + data.get("timing", {}).get("port", [])


def binding_entry(entries, port, mode):
    """The first entry that matches a port in a mode binds."""
    bus = port.split("[")[0]
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(bus, entry["name"]):
            return entry
    return None


def read_sdc(path):
    """Port delays, drivers, loads and the reference pin of a written SDC"""
    delays = {}
    drivers = {}
    loads = {}
    reference = None
    for line in Path(path).read_text().splitlines():
        ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if not ports:
            continue
        port = ports.group(1)
        command = line.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            value = float(line.split()[1])
            sides = [side for side in ("min", "max") if f" -{side} " in line] or ["min", "max"]
            direction = "input" if command == "set_input_delay" else "output"
            for side in sides:
                delays.setdefault((direction, port), {})[side] = value
            pin = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
            if pin:
                reference = pin.group(1)
        elif command == "set_driving_cell":
            drivers[port] = re.search(r"-lib_cell (\S+)", line).group(1)
        elif command == "set_load":
            loads[port] = float(re.search(r"(-?[0-9.]+) \[get_ports", line).group(1))
    return delays, drivers, loads, reference


def bus_range(ports):
    """wr_data[255:0] for the bits of one bus, the name for a single port"""
    bits = [int(port.split("[")[1].rstrip("]")) for port in ports if "[" in port]
    if len(bits) != len(ports) or not bits:
        return ", ".join(sorted(ports))
    bus = ports[0].split("[")[0]
    if len(bits) == 1:
        return f"{bus}[{bits[0]}]"
    if sorted(bits) == list(range(min(bits), max(bits) + 1)):
        return f"{bus}[{max(bits)}:{min(bits)}]"
    return f"{bus}[{','.join(str(bit) for bit in sorted(bits, reverse=True))}]"


def number(value):
    return "" if value is None else f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--insertion", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    entries = port_entries(arguments.config)
    if not entries:
        sys.exit(f"slice_budgets: no [[timing.port]] entry in {arguments.config}")

    rows = []
    references = {}
    for item in arguments.sdc:
        mode, path = item.split("=", 1)
        delays, drivers, loads, reference = read_sdc(path)
        if not delays:
            sys.exit(f"slice_budgets: no port delay in {path}")
        references[mode] = reference
        groups = {}
        for (direction, port), sides in sorted(delays.items()):
            entry = binding_entry(entries, port, mode)
            if entry is None:
                sys.exit(f"slice_budgets: no [[timing.port]] entry binds {port} in {mode}")
            limits = entry.get(f"{direction}_ns", [None, None])
            key = (direction, port.split("[")[0], sides.get("max"), sides.get("min"),
                   None if limits[1] is None else 1000 * limits[1],
                   None if limits[0] is None else 1000 * limits[0],
                   drivers.get(port, "") if direction == "input" else "",
                   loads.get(port) if direction == "output" else None)
            groups.setdefault(key, []).append(port)
        for key, ports in groups.items():
            direction, _, latest, earliest, bound_latest, bound_earliest, driver, load = key
            rows.append([mode, direction, bus_range(ports), number(latest), number(earliest),
                         number(bound_latest), number(bound_earliest), driver, number(load)])

    header = ["mode", "dir", "ports", "max (ps)", "min (ps)", "limit max (ps)", "limit min (ps)",
              "driver", "load (fF)"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]

    lines = ["tbu_slice port budgets at the slice pins",
             "",
             "Delays count from the mean clock arrival at the slice's registers. In the",
             "written SDC of each mode that arrival is the clock pin named below.",
             "The limits are those of the sign-off configuration: the SDC's max must be",
             "at least the limit max, and its min at most the limit min.",
             ""]
    for mode, reference in references.items():
        lines.append(f"reference pin, {mode}: {reference or 'none (ideal clock)'}")
    lines.append("")
    lines.append("Mean insertion delay from the clk pin to the boundary registers:")
    for path in arguments.insertion:
        corner, mean, low, high, count = Path(path).read_text().split()
        lines.append(f"  {corner:8s} {float(mean):6.1f} ps  ({low} to {high} ps, {count} registers)")
    lines.append("")
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
