#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ANONYMOUS = re.compile(r"^_\d+_$")


def fail(message):
    print(f"ECO-FAIL: {message}")
    sys.exit(1)


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text.find("module ")
    body = text[text.find(";", module) + 1:]
    ports = {}
    for kind, high, low, name in DECLARATION.findall(body):
        name = strip_escape(name)
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = strip_escape(net.strip())
        cells[strip_escape(name)] = (master, pins)
    if not cells:
        fail(f"{path} holds no cell")
    return ports, cells


def old_names(path):
    names = set()
    with open(path) as handle:
        for master, name, _ in INSTANCE.findall(handle.read()):
            names.add(strip_escape(name))
    if not names:
        fail(f"{path} holds no cell")
    return names


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG"))


def tcl_word(text):
    return "{" + text + "}"


# The database keeps the brackets of an escaped Verilog name escaped, so that
# they are not read as a bus index, and a new register must be named alike.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--old", required=True, help="final netlist of the database to change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ports", nargs="*", default=[], help="output ports whose logic changes")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    ports, cells = read_netlist(args.netlist)
    existing = old_names(args.old)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            continue
        for pin, net in pins.items():
            if pin in outputs[master] and not net.startswith("{"):
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and name not in existing)
    for port in args.ports:
        if ports.get(port) != "output":
            fail(f"{port} is not an output port of the new netlist")
    if not new_registers and not args.ports:
        fail("nothing to change: no new register and no port")

    # endpoints: new registers' data and enable inputs, and the ports
    start = []
    for name in new_registers:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin != "CLK":
                start.append(net)
    start.extend(args.ports)

    copied = set()
    leaves = {}
    seen = set()
    work = list(start)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            master = cells[name][0]
            if name in new_registers:
                continue
            # synthesis numbers its gates afresh, so only registers and named
            # cells are taken as the same cell in both netlists
            if is_register(master) or not ANONYMOUS.match(name):
                if name not in existing:
                    fail(f"cone leaf {name} ({master}) is neither new nor in the old netlist")
                leaves[net] = ("inst", name, pin)
                continue
            copied.add(name)
            for input_pin, input_net in cells[name][1].items():
                if input_pin not in outputs[master]:
                    work.append(input_net)
        elif ports.get(net) == "input":
            leaves[net] = ("port", net, "")
        elif ports.get(net) == "output":
            # a port's net is driven by the cell that the cone copies
            fail(f"output port {net} has no driver in the new netlist")
        else:
            fail(f"net {net} of the cone has no driver")

    # the cone's own nets, which the ECO creates
    new_nets = set()
    for name in list(copied) + new_registers:
        for pin, net in cells[name][1].items():
            if net not in leaves and pin != "CLK":
                new_nets.add(net)

    with open(args.out, "w") as handle:
        handle.write(f"# generated by flow/eco_cones.py from {args.netlist} against {args.old}; do not edit\n")
        handle.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = cells[name]
            handle.write(f"  {{{tcl_word(database_name(name))} {master}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name in sorted(copied, key=lambda n: int(n.strip("_"))):
            handle.write(f"  {{{tcl_word(args.prefix + name.strip('_'))} {cells[name][0]}}}\n")
        handle.write("}\n# instance pin net: the net is the new netlist's, mapped by the ECO script\n")
        handle.write("set eco_pins {\n")
        for name in new_registers + sorted(copied):
            target = database_name(name) if name in new_registers else args.prefix + name.strip("_")
            for pin, net in sorted(cells[name][1].items()):
                handle.write(f"  {{{tcl_word(target)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n# net kind object pin: nets that exist in the database to change\n")
        handle.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            handle.write(f"  {{{tcl_word(net)} {kind} {tcl_word(database_name(name) if kind == 'inst' else name)} {pin}}}\n")
        handle.write("}\n# ports whose driver changes, with the new netlist's net\n")
        handle.write("set eco_ports {\n")
        for port in args.ports:
            handle.write(f"  {tcl_word(port)}\n")
        handle.write("}\n")
        handle.write(f"set eco_new_nets {len(new_nets)}\n")
    print(f"eco cones: {len(new_registers)} new registers, {len(copied)} cells, "
          f"{len(leaves)} leaf nets, {len(args.ports)} ports, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
