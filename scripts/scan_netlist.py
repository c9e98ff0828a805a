#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\\\S+|[\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+?)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+([\w$]+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_concat(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, names in DECLARATION.findall(body):
            for port in names.split(","):
                port = port.strip()
                if msb:
                    for bit in range(int(lsb), int(msb) + 1):
                        self.ports[f"{port}[{bit}]"] = direction
                    self.ports[port] = (direction, int(msb), int(lsb))
                else:
                    self.ports[port] = direction
        self.instances = []
        self.aliases = {}
        for target, source in ASSIGN.findall(body):
            self.aliases[clean(target).replace(" ", "")] = clean(source)
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(connections + ","):
                pins[clean(pin)] = net
            self.instances.append((cell, clean(name), pins))


def read_models(folder):
    directions = {}
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text(errors="replace")
        for name, ports, body in MODULE.findall(text):
            pins = {}
            for direction, _, _, names in DECLARATION.findall(body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            order = [pin.strip() for pin in ports.split(",")] if ports else []
            directions[name] = (order, pins)
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the cell wrappers and the chain include")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    for netlist in options.netlists:
        if not pathlib.Path(netlist).is_file():
            print(f"FAIL scan_chain    netlist {netlist} is missing")
            return 1
    models = read_models(options.models)
    modules = {}
    for netlist in options.netlists:
        for name, _, body in MODULE.findall(pathlib.Path(netlist).read_text()):
            modules[name] = Module(name, body)
    if options.top not in modules:
        sys.exit(f"FAIL scan_netlist {options.top} is not in {options.netlists}")

    # other thresholds of a cell map onto its RVT model; flops get a 1 ps
    # clock-to-output so that zero-delay clock buffers cannot race the chain
    wrappers = []
    missing = set()
    used = sorted({cell for module in modules.values() for cell, _, _ in module.instances})
    for cell in used:
        if cell in modules or cell in models or cell.startswith("fakeram"):
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if base not in models:
            if any(pins for kind, _, pins in (i for m in modules.values() for i in m.instances) if kind == cell):
                missing.add(cell)
            wrappers.append(f"module {cell};\nendmodule\n")
            continue
        order, pins = models[base]
        sequential = re.match(r"(SDF|DFF|DHL|DLL)", cell) is not None
        lines = [f"module {cell} ({', '.join(order)});"]
        for pin in order:
            lines.append(f"  {pins[pin]} {pin};")
        connections = []
        for pin in order:
            if sequential and pins[pin] == "output":
                lines.append(f"  wire {pin}_model;")
                lines.append(f"  assign #0.001 {pin} = {pin}_model;")
                connections.append(f".{pin}({pin}_model)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {base} model ({', '.join(connections)});")
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    if missing:
        sys.exit(f"FAIL scan_netlist no model for connected cells {sorted(missing)}")

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text("`timescale 1ns/1ps\n" + "\n".join(wrappers))

    def direction(cell, pin):
        if cell in modules:
            return modules[cell].ports.get(pin)
        if cell.startswith("fakeram"):
            return "output" if pin.startswith("rd_out") else "input"
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        return models.get(base, ([], {}))[1].get(pin)

    # drivers of every net of a module, by bit
    drivers = {}
    for module in modules.values():
        table = {}
        for cell, name, pins in module.instances:
            for pin, net in pins.items():
                port = modules[cell].ports.get(pin) if cell in modules else None
                if isinstance(port, tuple):
                    _, msb, lsb = port
                    for offset, bit_net in enumerate(split_concat(net)):
                        bit = msb - offset
                        if modules[cell].ports.get(f"{pin}[{bit}]") == "output":
                            table[bit_net] = (cell, name, f"{pin}[{bit}]", pins)
                elif direction(cell, pin) == "output":
                    table[clean(net)] = (cell, name, pin, pins)
        drivers[module.name] = table

    def pin_net(cell, pins, pin):
        if pin in pins:
            return clean(pins[pin])
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins and cell in modules:
            _, msb, _ = modules[cell].ports[match.group(1)]
            return split_concat(pins[match.group(1)])[msb - int(match.group(2))]
        return None

    # walk back from scan_out[i] to its scan input, through buffers,
    # inverters and hardened blocks
    def trace(module_name, chain):
        module = modules[module_name]
        net = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        seen = set()
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            match = re.match(r"scan_in\[(\d+)\]$", net)
            if match:
                return flops, inversions, int(match.group(1)), None
            if net in seen or net not in drivers[module_name]:
                return flops, inversions, None, f"stops at net {net}"
            seen.add(net)
            cell, name, pin, pins = drivers[module_name][net]
            if cell in modules:
                inner = re.match(r"scan_out\[(\d+)\]$", pin)
                if not inner:
                    return flops, inversions, None, f"leaves {name} at {pin}"
                length, flips, start, error = trace(cell, int(inner.group(1)))
                if error:
                    return flops, inversions, None, f"{name}: {error}"
                flops += length
                inversions += flips
                net = pin_net(cell, pins, f"scan_in[{start}]")
            elif re.match(r"SDF", cell):
                flops += 1
                inversions += pin == "QN"
                net = pin_net(cell, pins, "SI")
            elif re.match(r"(BUF|HB\d)", cell):
                net = pin_net(cell, pins, "A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = pin_net(cell, pins, "A")
            else:
                return flops, inversions, None, f"driven by {name} ({cell})"
            if net is None:
                return flops, inversions, None, f"{name} has no scan input"

    top = modules[options.top]
    outputs = top.ports.get("scan_out")
    if not isinstance(outputs, tuple):
        sys.exit(f"FAIL scan_netlist {options.top} has no scan_out bus")
    chains = outputs[1] - outputs[2] + 1
    lengths = []
    inverts = []
    failed = False
    for chain in range(chains):
        length, flips, start, error = trace(options.top, chain)
        if error is None and start != chain:
            error = f"starts at scan_in[{start}]"
        if error:
            print(f"FAIL scan_chain    {chain}: {error} after {length} flops")
            failed = True
        else:
            print(f"INFO scan_chain    {chain}: {length} flops, {flips} inversions")
        lengths.append(length)
        inverts.append(flips % 2)
    if failed:
        return 1

    include = [
        f"`define SCAN_DUT {options.top}",
        f"localparam int CHAINS = {chains};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
        f"localparam int LONGEST = {max(lengths)};",
    ]
    if "pclk" in top.ports:
        include.insert(1, "`define SCAN_PCLK")
    (out / "scan_chains.svh").write_text("\n".join(include) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
