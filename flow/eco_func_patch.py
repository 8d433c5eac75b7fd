#!/usr/bin/env python3
"""Functional ECO patch: the logic that a new synthesis netlist needs on top of a routed database.

Both synthesis netlists (the one the database was built from and the new one) are read as Yosys
JSON and flattened, and every net is simulated on the same random values of the register outputs
and input ports (bit-parallel, from the Liberty functions of the cells). A register, clock gate or
macro input, or an output port, whose value differs between the two netlists is an ECO sink. Its
new driving cone is rebuilt in the database from the new netlist's gates, down to nets whose values
an old net under a name that the database still holds already has. Synthesis maps unchanged logic
differently once the RTL changes anywhere, so the netlists are compared by function, not by
structure.

The random values only propose. Both netlists are built into one and-inverter graph over the
register outputs (paired by name) and input ports, and ABC (yosys-abc: strash, dc2, fraig) must
prove each sink that agrees on the random values equal to its old function, and each old net that
the patch reuses equal to the new net it stands for. A sink that is not proven changes; a reused
net that is not proven is not used, and the patch is built again. On final-12's database and the
RTL of e00baf4, two sinks (u_cmd_decoder/state[0], u_residual_path/from_gather) and four nets
agreed on 16,384 random values and were not proven equal; final-13, patched without the proof,
failed sign-off's equivalence check on those two registers and u_residual_path/read_in_flight.
Sign-off's equivalence check proves the result.

Writes a Tcl file of odb edits for flow/eco_func.tcl and prints a summary.
"""

import argparse
import ast
import gzip
import os
import subprocess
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
                    EXPRESSIONS[(cell, pin)] = ast.parse(expression, mode="eval").body
    return functions


EXPRESSIONS = {}


class Aig:
    """An and-inverter graph over named inputs; a literal is 2 * node + inversion."""

    def __init__(self):
        self.fanins = [None]
        self.inputs = {}
        self.hashed = {}

    def input(self, name):
        if name not in self.inputs:
            self.fanins.append(None)
            self.inputs[name] = 2 * (len(self.fanins) - 1)
        return self.inputs[name]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.hashed:
            self.fanins.append(key)
            self.hashed[key] = 2 * (len(self.fanins) - 1)
        return self.hashed[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def expression(self, node, pins):
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return 1 if node.value else 0
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return self.expression(node.operand, pins) ^ 1
        if isinstance(node, ast.BinOp):
            left = self.expression(node.left, pins)
            right = self.expression(node.right, pins)
            if isinstance(node.op, ast.BitAnd):
                return self.conj(left, right)
            if isinstance(node.op, ast.BitOr):
                return self.disj(left, right)
            if isinstance(node.op, ast.BitXor):
                return self.xor(left, right)
        raise ValueError(f"Liberty function term {ast.dump(node)} is not understood")

    def write_blif(self, path, outputs):
        """The cones of the output literals, in BLIF."""
        needed = set()
        stack = [lit >> 1 for lit in outputs]
        while stack:
            node = stack.pop()
            if node == 0 or node in needed:
                continue
            needed.add(node)
            if self.fanins[node] is not None:
                stack.extend(lit >> 1 for lit in self.fanins[node])
        names = {lit >> 1: f"i{lit >> 1}" for lit in self.inputs.values()}
        with open(path, "w") as out:
            out.write(".model miter\n.inputs")
            for node in sorted(needed):
                if self.fanins[node] is None:
                    out.write(f" {names[node]}")
            out.write("\n.outputs " + " ".join(f"o{k}" for k in range(len(outputs))) + "\n")
            out.write(".names zero\n")
            def ref(lit):
                return "zero" if lit >> 1 == 0 else names.get(lit >> 1, f"n{lit >> 1}")
            for node in sorted(needed):
                if self.fanins[node] is None:
                    continue
                a, b = self.fanins[node]
                out.write(f".names {ref(a)} {ref(b)} n{node}\n{1 - (a & 1)}{1 - (b & 1)} 1\n")
            for k, lit in enumerate(outputs):
                out.write(f".names {ref(lit)} o{k}\n{1 - (lit & 1)} 1\n")
            out.write(".end\n")


def input_names(design):
    """The name of each input port bit's net, as the random values and the AIG name it."""
    names = {}
    for (name, index), (direction, gid) in design.top_ports.items():
        if direction == "input":
            names[design.find(gid)] = f"I{name}[{index}]"
    return names


def evaluator(design, constant, leaf, undriven, gate):
    """A function that gives the value of a net from the values of the register outputs and input
    ports (leaf, by the names that both netlists share), of constants, of undriven nets and of
    each gate's output from its inputs."""
    memo = {}
    top_inputs = input_names(design)

    def value(gid):
        root = design.find(gid)
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in design.constant:
                memo[net] = constant(design.constant[net])
            elif net in top_inputs:
                memo[net] = leaf(top_inputs[net])
            elif design.driver.get(net) is None:
                memo[net] = undriven(net)
            else:
                cell, pin, index = design.driver[net]
                kind, pins = design.cells[cell]
                if PERSISTENT.match(kind):
                    memo[net] = leaf(f"Q{register_key(cell)}/{pin}/{index}")
                else:
                    inputs = {p: design.find(gids[0]) for p, (d, gids) in pins.items() if d == "input"}
                    missing = [g for g in inputs.values() if g not in memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    memo[net] = gate(kind, pin, {p: memo[g] for p, g in inputs.items()})
            stack.pop()
        return memo[root]

    return value


def aig_of(design, aig, tag):
    """The literal of each net of a design, over inputs named as simulate names its random values.
    An undriven net is a free input of its own netlist, so that it matches nothing."""
    return evaluator(design, lambda bit: 1 if bit == "1" else 0, aig.input,
                     lambda net: aig.input(f"U{tag}:{net}"),
                     lambda kind, pin, pins: aig.expression(EXPRESSIONS[(kind, pin)], pins))


def prove(aig, pairs, folder, label, conflicts):
    """Indices of the literal pairs that ABC proves equal; an undecided pair counts as different."""
    outputs = [aig.xor(a, b) for a, b in pairs]
    proven = {k for k, lit in enumerate(outputs) if lit == 0}
    open_pairs = [k for k, lit in enumerate(outputs) if lit != 0]
    if open_pairs:
        blif = os.path.join(folder, f"miter_{label}.blif")
        result = os.path.join(folder, f"miter_{label}.aig")
        aig.write_blif(blif, [outputs[k] for k in open_pairs])
        if os.path.exists(result):
            os.remove(result)
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {blif}; strash; dc2; fraig -C {conflicts}; "
                              f"fraig -C {conflicts * 10}; write_aiger {result}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise RuntimeError(f"ABC did not finish the miter {blif}: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        with open(result, "rb") as aiger:
            header = aiger.readline().split()
            if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(open_pairs):
                raise RuntimeError(f"ABC wrote {header} for {len(open_pairs)} outputs")
            for k in open_pairs:
                if int(aiger.readline()) == 0:
                    proven.add(k)
    print(f"eco_func_patch: {label}: {len(proven)} of {len(pairs)} pairs proven equal by ABC")
    return proven


def simulate(design, functions, seed):
    """Values of every net on WIDTH random assignments of the register outputs and input ports."""
    return evaluator(design, lambda bit: MASK if bit == "1" else 0,
                     lambda key: random.Random(f"{seed}:{key}").getrandbits(WIDTH), lambda net: 0,
                     lambda kind, pin, pins: eval(functions[function_key(functions, kind)][pin], {}, pins) & MASK)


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
    parser.add_argument("--conflicts", type=int, default=2000, help="ABC's conflict limit for each pair")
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
    roots = sorted(set(old.find(g) for g in old.parent))
    for gid in roots:
        name = db_net(old.names.get(gid, []))
        if name is None:
            continue
        value = old_sign(gid)
        if telling(value):
            old_by_sign.setdefault(value, []).append((name, gid))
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

    # Sinks whose value is the same on every random assignment are unchanged only where ABC
    # proves their functions equal, with the registers of both netlists paired by name.
    aig = Aig()
    old_literal = aig_of(old, aig, "old")
    new_literal = aig_of(new, aig, "new")
    folder = os.path.dirname(os.path.abspath(args.tcl))
    same = [key for key in sorted(new_sinks) if key in old_sinks and old_sinks[key][1] == new_sinks[key][1]]
    proven = prove(aig, [(old_literal(old_sinks[key][2]), new_literal(new_sinks[key][2])) for key in same],
                   folder, "sinks", args.conflicts)
    unchanged = {key for k, key in enumerate(same) if k in proven}
    for k, key in enumerate(same):
        if k not in proven:
            print(f"  sink {key} agrees on the random values but is not proven equal")

    # The patch is built again until every old net that it reuses in place of a new one is
    # proven to have the new one's function; a pair that is not proven is never used again.
    def build(rejected):
        used = {}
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
            if root not in new.constant:
                for name, old_gid in old_by_sign.get(signature, []):
                    if (root, old_gid) not in rejected:
                        used[(root, old_gid)] = name
                        realized[root] = ("db", name)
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
            if key in unchanged:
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

        return edits, new_cells, new_nets, problems, changed, used

    rejected = set()
    accepted = set()
    for round_number in range(1, 21):
        edits, new_cells, new_nets, problems, changed, used = build(rejected)
        pairs = [pair for pair in sorted(used) if pair not in accepted]
        if not pairs:
            break
        proven = prove(aig, [(old_literal(old_gid), new_literal(root)) for root, old_gid in pairs],
                       folder, f"nets{round_number}", args.conflicts)
        for k, pair in enumerate(pairs):
            if k in proven:
                accepted.add(pair)
            else:
                rejected.add(pair)
                print(f"  old net {used[pair]} agrees on the random values but is not proven equal")
    else:
        problems.append("the reused nets were not all proven in 20 rounds")
    print(f"eco_func_patch: {len(accepted)} old nets reused, each proven; {len(rejected)} candidates rejected")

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
