#!/usr/bin/env python3
import re
import sys

# Copies the OCC cone with a delay element in front of each OCC's mux select
# pins and its clock gate's test enable, so that the bench can make either
# branch late: occ_branches.py IN OUT
source, target = sys.argv[1:3]

# master, instance, pin and the branch it belongs to (0 select, 1 test enable)
branches = [
    (r"^INVx", r"_occ\.occ_mux\.", "A", 0),
    (r"^AO22x", r"_occ\.occ_mux\.", "B2", 0),
    (r"^ICGx", r"_occ\.occ_gate\.", "SE", 1),
]
expected = {"core_occ": 3, "link_occ": 3}

header = re.compile(r"^\s*([\w$\\.\[\]]+)\s+(\\\S+|[\w$\[\].]+)\s*\(\s*$")

lines = open(source).read().splitlines(keepends=True)
out = []
block = None
wires = []
delays = []
found = {name: 0 for name in expected}
for line in lines:
    if block is None:
        match = header.match(line)
        if match:
            block = [line]
            master, instance = match.group(1), match.group(2)
            continue
        out.append(line)
        continue
    block.append(line)
    if not line.strip().endswith(");"):
        continue
    text = "".join(block)
    block = None
    for master_pattern, instance_pattern, pin, branch in branches:
        if not (re.search(master_pattern, master) and re.search(instance_pattern, instance)):
            continue
        occ = next((name for name in expected if f"{name}." in instance), None)
        if occ is None:
            continue
        connection = re.compile(rf"\.{pin}\s*\(([^()]*)\)")
        hit = connection.search(text)
        if hit is None:
            sys.exit(f"{instance} has no pin {pin}")
        late = f"{occ}_late_{pin.lower()}_{found[occ]}"
        text = text[: hit.start()] + f".{pin}({late})" + text[hit.end():]
        wires.append(f"  wire {late};\n")
        delays.append(f"  occ_branch_delay #(.BRANCH({branch})) {late}_delay (.a({hit.group(1).strip()} ), .y({late}));\n")
        found[occ] += 1
    out.append(text)

for name, count in expected.items():
    if found[name] != count:
        sys.exit(f"{name}: {found[name]} branch pins found, {count} expected")

# declarations after the top module's port list, delays before its end
result = "".join(out)
ports_end = result.index(");\n", result.index("module ")) + 3
result = result[:ports_end] + "".join(wires) + result[ports_end:]
end = result.rindex("endmodule")
result = result[:end] + "".join(delays) + result[end:]
open(target, "w").write(result)
print(f"{sum(found.values())} branch pins delayed")
