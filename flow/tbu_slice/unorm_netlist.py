#!/usr/bin/env python3
# ============================================================================
# unorm_netlist.py    Synthesized slice with the patched unorm modules
# ============================================================================

import re
import sys

frozen_path, folder, output_path = sys.argv[1:4]

with open(frozen_path) as file:
    text = file.read()

# The hierarchical netlist keeps one module for each packer instance of
# tbu_unorm, named after its path. Each is replaced by the patched module of
# its widths under the same name.
pattern = re.compile(r"^module (\\tbu_unorm\$tbu_slice\.u_packer\.\S+) \(.*?^endmodule\n", re.M | re.S)

replaced = 0


def replace(match):
    global replaced
    body = match.group(0)
    wide = re.search(r"output \[(\d+):0\] wide_value;", body)
    narrow = re.search(r"output \[(\d+):0\] narrow_value;", body)
    if wide is None or narrow is None:
        sys.exit(f"unorm_netlist: {match.group(1)} has no wide_value or narrow_value")
    name = f"tbu_unorm_w{int(wide.group(1)) + 1}_n{int(narrow.group(1)) + 1}"
    with open(f"{folder}/{name}.v") as file:
        patched = file.read()
    module = re.search(rf"^module {name}\(.*?^endmodule\n", patched, re.M | re.S)
    if module is None:
        sys.exit(f"unorm_netlist: {folder}/{name}.v has no module {name}")
    replaced += 1
    return module.group(0).replace(f"module {name}(", f"module {match.group(1)} (", 1)


text = pattern.sub(replace, text)
if replaced == 0:
    sys.exit("unorm_netlist: no packer tbu_unorm module in the frozen netlist")

with open(output_path, "w") as file:
    file.write(text)
print(f"unorm_netlist: {replaced} modules replaced")
