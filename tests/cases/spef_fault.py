#!/usr/bin/env python3
import fnmatch
import sys

# scale the ground capacitance and resistance of the first net that matches a
# pattern, in a copy of a SPEF file
source, target, net, cap_scale, res_scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])
index = None
section = None
inside = False
found = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        words = line.split()
        if index is None and len(words) == 2 and words[0].startswith("*") and fnmatch.fnmatchcase(words[1], net):
            index = words[0]
            net = words[1]
        if words[:1] == ["*D_NET"]:
            inside = words[1] == index
            found |= inside
            if inside:
                line = f"*D_NET {index} {float(words[2]) * cap_scale:g}\n"
        elif inside and words[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
            section = words[0]
        elif inside and words[:1] == ["*END"]:
            inside = False
        elif inside and section == "*CAP" and len(words) == 3:
            line = f"{words[0]} {words[1]} {float(words[2]) * cap_scale:g}\n"
        elif inside and section == "*RES" and len(words) == 4:
            line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * res_scale:g}\n"
        out.write(line)
if not found:
    sys.exit(f"fault: net {net} not in {source}")
print(f"fault: {net} capacitance x{cap_scale:g}, resistance x{res_scale:g}")
