#!/usr/bin/env python3
"""Functional ECO patch: the logic that a new synthesis netlist needs on top of a routed database.

Both synthesis netlists (the one the database was built from and the new one) are read as Yosys
JSON and flattened, and every net is simulated on the same random values of the register outputs
and input ports (bit-parallel, from the Liberty functions of the cells). A register, clock gate or
macro input, or an output port, whose value differs between the two netlists is an ECO sink. Its
new driving cone is rebuilt in the database from the new netlist's gates, down to nets whose values
an old net under a name that the database still holds already has. Synthesis maps unchanged logic
differently once the RTL changes anywhere, so the netlists are compared by function, not by
structure. The simulation only selects what to patch: sign-off's equivalence checks prove the result.

Writes a Tcl file of odb edits for flow/eco_func.tcl and prints a summary.
"""

import argparse
import gzip
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

PERSISTENT = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


class Design:
    def __init__(self, path):
        self.modules = json.load(open(path))["modules"]
        self.parent = {}
        self.names = {}
        self.cells = {}
        self.driver = {}
        self.constant = {}
        self.top_ports = {}
        self.count = 0
        top = self.modules["gandera_ipr"]
        portmap = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                gid = self.new_net()
                portmap[bit] = gid
                self.top_ports[(name, index)] = (port["direction"], gid)
        self.expand("gandera_ipr", "", portmap)
        for cell, (kind, pins) in self.cells.items():
            for pin, (direction, gids) in pins.items():
                if direction == "output":
                    for index, gid in enumerate(gids):
                        self.driver[self.find(gid)] = (cell, pin, index)

    def new_net(self):
        self.count += 1
        self.parent[self.count] = self.count
        return self.count

    def find(self, gid):
        root = gid
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[gid] != root:
            self.parent[gid], gid = root, self.parent[gid]
        return root

    def net_of(self, bitmap, bit):
        if isinstance(bit, str):
            key = ("const", bit)
            if key not in self.constant:
                gid = self.new_net()
                self.constant[key] = gid
                self.constant[gid] = bit
            return self.constant[key]
        if bit not in bitmap:
            bitmap[bit] = self.new_net()
        return bitmap[bit]

    def expand(self, module_name, path, bitmap):
        module = self.modules[module_name]
        prefix = path + "/" if path else ""
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                gid = self.net_of(bitmap, bit)
                if width == 1 and "offset" not in net:
                    local = name
                else:
                    local = f"{name}[{(offset + width - 1 - index) if upto else (offset + index)}]"
                self.names.setdefault(gid, []).append((len(path.split("/")) if path else 0,
                                                       prefix + local, net.get("hide_name", 0)))
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            child = self.modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                child_map = {}
                for port, bits in cell["connections"].items():
                    child_bits = child["ports"][port]["bits"]
                    for child_bit, bit in zip(child_bits, bits):
                        outer = self.net_of(bitmap, bit)
                        if isinstance(child_bit, str):
                            continue
                        if child_bit in child_map:
                            self.union(child_map[child_bit], outer)
                        else:
                            child_map[child_bit] = outer
                self.expand(kind, prefix + cell_name, child_map)
                continue
            directions = cell.get("port_directions", {})
            pins = {}
            for pin, bits in cell["connections"].items():
                pins[pin] = (directions.get(pin, "input"), [self.net_of(bitmap, bit) for bit in bits])
            self.cells[prefix + cell_name] = (kind, pins)

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb
            if ra in self.constant:
                self.constant[rb] = self.constant[ra]


WIDTH = 16384
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(cell):
    """A register's name without the flip-flop type that synthesis appends."""
    return SUFFIX.sub("", cell)


def liberty_functions(paths):
    """Output functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = cell_text[:cell_text.index(")")].strip().strip('"')
            for pin_text in re.split(r"\n\s*pin\s*\(", cell_text)[1:]:
                pin = pin_text[:pin_text.index(")")].strip().strip('"')
                match = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin_text)
                if match:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell + "/" + pin, "eval")
    return functions


def simulate(design, functions, seed):
    """Values of every net on WIDTH random assignments of the register outputs and input ports."""
    memo = {}
    top_inputs = {}
    for (name, index), (direction, gid) in design.top_ports.items():
        if direction == "input":
            top_inputs[design.find(gid)] = f"I{name}[{index}]"

    def leaf(key):
        return random.Random(f"{seed}:{key}").getrandbits(WIDTH)

    def value(gid):
        root = design.find(gid)
        if root in memo:
            return memo[root]
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in design.constant:
                memo[net] = MASK if design.constant[net] == "1" else 0
                stack.pop()
                continue
            if net in top_inputs:
                memo[net] = leaf(top_inputs[net])
                stack.pop()
                continue
            driver = design.driver.get(net)
            if driver is None:
                memo[net] = 0
                stack.pop()
                continue
            cell, pin, index = driver
            kind, pins = design.cells[cell]
            if PERSISTENT.match(kind):
                memo[net] = leaf(f"Q{register_key(cell)}/{pin}/{index}")
                stack.pop()
                continue
            inputs = {p: design.find(gids[0]) for p, (d, gids) in pins.items() if d == "input"}
            missing = [g for g in inputs.values() if g not in memo]
            if missing:
                stack.extend(missing)
                continue
            environment = {p: memo[g] for p, g in inputs.items()}
            memo[net] = eval(functions[function_key(functions, kind)][pin], {}, environment) & MASK
            stack.pop()
        return memo[root]

    return value


def function_key(functions, kind):
    if kind not in functions:
        raise KeyError(f"no Liberty function for {kind}")
    return kind


def tcl_list(items):
    """A Tcl list of braced words, so that the escaped brackets of names stay as they are."""
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="JSON of the netlist the database was built from")
    parser.add_argument("--new", required=True, help="JSON of the new synthesis netlist")
    parser.add_argument("--db-nets", required=True, help="net names of the database, one a line")
    parser.add_argument("--db-insts", required=True, help="instances of the database: name, master, pin=net")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty files, one a line")
    parser.add_argument("--seed", default="1", help="seed of the random values")
    parser.add_argument("--prefix", default="eco_func", help="name prefix of new cells and nets")
    args = parser.parse_args()

    old = Design(args.old)
    new = Design(args.new)
    functions = liberty_functions([line.strip() for line in open(args.liberty) if line.strip()])
    old_sign = simulate(old, functions, args.seed)
    new_sign = simulate(new, functions, args.seed)

    db_nets = set(line.rstrip("\n") for line in open(args.db_nets))
    db_pins = {}
    for line in open(args.db_insts):
        fields = line.rstrip("\n").split("\t")
        pins = dict(field.split("=", 1) for field in fields[2:])
        db_pins[fields[0]] = (fields[1], pins)

    # Registers by name without the flip-flop type, which a change of reset polarity changes
    db_registers = {}
    for name in db_pins:
        db_registers.setdefault(register_key(name.replace("\\", "")), name)

    def db_inst(name):
        for candidate in (name, escaped(name)):
            if candidate in db_pins:
                return candidate
        return db_registers.get(register_key(name))

    def db_net(candidates):
        for _, name, _ in sorted(candidates):
            for candidate in (name, escaped(name)):
                if candidate in db_nets:
                    return candidate
        return None

    # Old nets by value, with a name the database holds. A net that is nearly constant on the
    # random values is never matched, since a rare term could hide behind it.
    def telling(value):
        ones = bin(value).count("1")
        return 64 <= ones <= WIDTH - 64

    old_by_sign = {}
    roots = set(old.find(g) for g in old.parent)
    for gid in roots:
        name = db_net(old.names.get(gid, []))
        if name is None:
            continue
        value = old_sign(gid)
        if telling(value):
            old_by_sign.setdefault(value, name)
    print(f"eco_func_patch: {len(old_by_sign)} of {len(roots)} nets of the old netlist found in the database")

    # Sinks: inputs of registers, clock gates and macros, and output ports
    def sinks(design, sign):
        found = {}
        for cell, (kind, pins) in design.cells.items():
            if not PERSISTENT.match(kind):
                continue
            for pin, (direction, gids) in pins.items():
                if direction != "input":
                    continue
                for index, gid in enumerate(gids):
                    found[(register_key(cell), pin, index)] = (kind, sign(gid), design.find(gid), cell)
        for (name, index), (direction, gid) in design.top_ports.items():
            if direction == "output":
                found[("port", name, index)] = ("port", sign(gid), design.find(gid), name)
        return found

    old_sinks = sinks(old, old_sign)
    new_sinks = sinks(new, new_sign)
    old_registers = {key[0] for key in old_sinks if key[0] != "port"}
    new_registers = {key[0] for key in new_sinks if key[0] != "port"}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)

    edits = []
    new_cells = []
    new_nets = []
    realized = {}
    created = {}
    problems = []

    def realize(gid):
        root = new.find(gid)
        if root in realized:
            return realized[root]
        signature = new_sign(root)
        if root not in new.constant and signature in old_by_sign:
            realized[root] = ("db", old_by_sign[signature])
            return realized[root]
        if root in new.constant:
            value = new.constant[root]
            master = "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"
            pin = "H" if value == "1" else "L"
        else:
            driver = new.driver.get(root)
            if driver is None:
                problems.append(f"net {new.names.get(root)} has no driver in the new netlist")
                realized[root] = ("db", "")
                return realized[root]
            cell, pin, index = driver
            master, pins = new.cells[cell]
            if PERSISTENT.match(master):
                name = db_inst(cell)
                if name is None:
                    problems.append(f"register {cell} of the new netlist is not in the database")
                    realized[root] = ("db", "")
                    return realized[root]
                realized[root] = ("pin", name, pin)
                return realized[root]
        if root in new.constant:
            number = len(new_cells) + 1
            cell_name = f"{args.prefix}_{number}"
            net_name = f"{args.prefix}_net_{number}"
            new_nets.append(net_name)
            new_cells.append([cell_name, master, {pin: ("new", net_name)}])
            realized[root] = ("new", net_name)
            return realized[root]
        cell = driver[0]
        if cell not in created:
            number = len(new_cells) + 1
            cell_name = f"{args.prefix}_{number}"
            connections = {}
            created[cell] = connections
            new_cells.append([cell_name, master, connections])
            for output_pin, (direction, gids) in pins.items():
                if direction == "output":
                    net_name = f"{args.prefix}_net_{number}_{output_pin}"
                    new_nets.append(net_name)
                    connections[output_pin] = ("new", net_name)
                    realized[new.find(gids[0])] = ("new", net_name)
            for input_pin, (direction, gids) in pins.items():
                if direction == "input":
                    connections[input_pin] = realize(gids[0])
        return realized[root]

    changed = []
    for key, (kind, signature, gid, cell_name) in sorted(new_sinks.items()):
        if key not in old_sinks:
            continue
        if old_sinks[key][1] == signature:
            continue
        if kind.startswith("fakeram") or key[1] in ("CLK", "clk"):
            problems.append(f"sink {key} changes, which this patch does not handle")
            continue
        changed.append((key, old_sinks[key][1], signature))
        source = realize(gid)
        if key[0] == "port":
            problems.append(f"output port {key[1]}[{key[2]}] changes, which this patch does not handle")
            continue
        name = db_inst(cell_name)
        if name is None:
            problems.append(f"sink cell {cell_name} is not in the database")
            continue
        edits.append((name, key[1], source))

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/eco_func_patch.py: {len(new_cells)} cells, {len(edits)} pins driven anew,"
                  f" {len(removed)} registers removed\n")
        out.write(f"set eco_func_new_cells {{{' '.join('{' + c[0] + '}' for c in new_cells)}}}\n")
        out.write(f"set eco_func_removed {{{' '.join('{' + r + '}' for r in [db_inst(r) or r for r in removed])}}}\n")
        for net_name in new_nets:
            out.write(f"eco_func_net {{{net_name}}}\n")
        for cell_name, master, connections in new_cells:
            out.write(f"eco_func_cell {{{cell_name}}} {master}\n")
            for pin, source in sorted(connections.items()):
                out.write(f"eco_func_connect {{{cell_name}}} {pin} {tcl_list(source)}\n")
        for name, pin, source in edits:
            out.write(f"eco_func_redrive {{{name}}} {pin} {tcl_list(source)}\n")

    print(f"eco_func_patch: {len(old_sinks)} sinks in the old netlist, {len(new_sinks)} in the new")
    print(f"eco_func_patch: {len(changed)} sinks change, {len(new_cells)} new cells, {len(edits)} pins driven anew")
    for key, _, _ in changed:
        print(f"  changed sink {key}")
    for name in removed:
        print(f"  register only in the old netlist: {name}")
    for name in added:
        print(f"  register only in the new netlist: {name}")
        problems.append(f"register {name} is new, which this patch does not handle")
    kinds = {}
    for _, master, _ in new_cells:
        kinds[master] = kinds.get(master, 0) + 1
    for master, count in sorted(kinds.items()):
        print(f"  new {master}: {count}")
    for problem in problems:
        print(f"eco_func_patch: error: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
