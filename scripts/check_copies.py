#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DECODERS = ("u_decoder_first", "u_decoder_second")
CORRECTORS = ("u_corrector_first", "u_corrector_second")
COPY_NAME = re.compile(r"^(?P<checker>.+?)\.(?P<copy>u_(?:decoder|corrector)_(?:first|second))(?:[./]|$)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# copies are mapped apart and differ by up to about a quarter in cells; a
# copy folded into its twin keeps little more than its 32 syndrome registers
SIMILAR = 0.5


def package_constants(path):
    text = Path(path).read_text()
    constants = {}
    for name in ("BANKS", "PORTS", "SLICES"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            sys.exit(f"FAIL copies        {name} not found in {path}")
        constants[name] = int(match.group(1))
    return constants


def bank_instance_names(rtl_dir):
    names = set()
    for path in Path(rtl_dir).glob("*.sv"):
        text = path.read_text()
        for match in re.finditer(r"^\s*ocm_bank\b", text, re.M):
            position = match.end()
            rest = text[position:].lstrip()
            if rest.startswith("#"):
                depth = 0
                for index, character in enumerate(rest):
                    depth += {"(": 1, ")": -1}.get(character, 0)
                    if character == ")" and depth == 0:
                        rest = rest[index + 1:]
                        break
            name = re.match(r"\s*(\w+)\s*\(", rest)
            if name:
                names.add(name.group(1))
    return names


def verilog_leaves(path):
    modules = {}
    current = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        words = line.split()
        if words[0] == "module":
            current = words[1].split("(")[0]
            modules[current] = []
            statement = "" if line.endswith(";") else "header"
            continue
        if statement == "header":
            statement = "" if line.endswith(";") else "header"
            continue
        if words[0] == "endmodule":
            current = None
            continue
        if current is None:
            continue
        statement = statement + " " + line if statement else line
        if not statement.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if len(words) >= 2 and words[0] not in KEYWORDS:
            modules[current].append((words[0], words[1].lstrip("\\").split("(")[0]))

    used = {cell for body in modules.values() for cell, _ in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"FAIL copies        {path} has {len(tops)} top modules: {' '.join(tops)}")

    # leaf cells with their full hierarchical names
    leaves = []
    stack = [(tops[0], "")]
    while stack:
        module, prefix = stack.pop()
        for cell, name in modules[module]:
            full = prefix + name
            if cell in modules:
                stack.append((cell, full + "/"))
            else:
                leaves.append(full)
    return tops[0], leaves


def def_leaves(path):
    design = None
    leaves = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-":
                leaves.append(words[1].replace("\\", ""))
    if design is None or not leaves:
        sys.exit(f"FAIL copies        {path} has no design or no components")
    return design, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized Verilog netlist or placed DEF")
    parser.add_argument("--package", default="rtl/ocm_pkg.sv")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        print(f"FAIL copies        {arguments.netlist} is missing")
        return 1
    constants = package_constants(arguments.package)
    banks = bank_instance_names(arguments.rtl)
    if arguments.netlist.endswith(".def"):
        level, leaves = def_leaves(arguments.netlist)
    else:
        level, leaves = verilog_leaves(arguments.netlist)

    counts = defaultdict(lambda: defaultdict(int))
    for leaf in leaves:
        match = COPY_NAME.match(leaf.replace("\\", ""))
        if match:
            counts[match.group("checker")][match.group("copy")] += 1

    wanted = {
        "ocm_slice": (1, constants["BANKS"]),
        "ocm_top": (constants["PORTS"] + constants["SLICES"], 0),
    }
    if level not in wanted:
        print(f"FAIL copies        no checker count for {level}")
        return 1

    failures = 0
    hop_checkers = 0
    bank_checkers = 0
    for checker in sorted(counts):
        is_bank = checker.split(".")[-1] in banks
        pairs = [DECODERS, CORRECTORS] if is_bank else [DECODERS]
        if is_bank:
            bank_checkers += 1
        else:
            hop_checkers += 1
        figures = []
        passed = True
        for first, second in pairs:
            sizes = (counts[checker][first], counts[checker][second])
            ratio = min(sizes) / max(sizes) if max(sizes) else 0.0
            figures.append(f"{first} {sizes[0]}, {second} {sizes[1]} ({ratio:.2f})")
            passed = passed and min(sizes) > 0 and ratio >= SIMILAR
        extra = set(counts[checker]) - {name for pair in pairs for name in pair}
        if extra:
            passed = False
            figures.append("unexpected " + " ".join(sorted(extra)))
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} copies        {checker}: {'; '.join(figures)}")

    hop_wanted, bank_wanted = wanted[level]
    counted = hop_checkers == hop_wanted and bank_checkers == bank_wanted
    failures += not counted
    print(f"{'PASS' if counted else 'FAIL'} checkers      {level}: {hop_checkers} hop and {bank_checkers} bank checkers "
          f"({hop_wanted} and {bank_wanted} wanted) in {arguments.netlist}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
