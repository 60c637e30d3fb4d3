#!/usr/bin/env python3
"""Functional patch of a routed database from the synthesis of a changed RTL.

Every net of both netlists is simulated on the same random values of the registers,
macro outputs and input ports. A net of the new synthesis whose values equal those
of a net in the database is taken from the database; the registers whose next state
differs are fed by copies of the new synthesis's cells down to such nets, and its
new registers are added as scan flops. The patch is proved by signoff's equiv and
rtl checks on the patched database, not here.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import math
import os
import random
import re
import sys

WIDTH = 1 << 18
CHUNK = 1 << 12
MASK = (1 << WIDTH) - 1
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"FAIL eco-patch: {message}")
    sys.exit(1)


# liberty functions

def parse_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = {"pins": {}, "functions": {}, "sequential": False}
                    cells[VT_SUFFIX.sub("", match.group(1))] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"pg_pin\s*\(", line):
                    pin = None
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and pin:
                    cell["functions"][pin] = match.group(1)
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternation()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        elif re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def alternation():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = alternation()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# netlists

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_synthesis(path):
    """Flat gate-level Verilog from Yosys: cells, port directions, aliases."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]", text)
    position = 0
    cells, ports, aliases = {}, {}, []

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        token = take()
        if token == "{":
            parts = [reference()]
            while take() == ",":
                parts.append(reference())
            return parts
        if re.match(r"\d+'", token):
            return "1'b1" if token.rstrip("_")[-1] == "1" else "1'b0"
        name = identifier(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            if take() != "]":
                fail(f"{path}: part select of {name} is not read")
            name = f"{name}[{index}]"
        return name

    widths = {}
    while position < len(tokens):
        token = take()
        if token in ("module",):
            while take() != ";":
                pass
        elif token in ("input", "output", "wire", "inout"):
            low = high = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            names = []
            while True:
                names.append(identifier(take()))
                separator = take()
                if separator == ";":
                    break
            for name in names:
                if token in ("input", "output", "inout"):
                    if high is None:
                        ports[name] = token
                    else:
                        for index in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{index}]"] = token
        elif token == "assign":
            left = reference()
            take()
            right = reference()
            take()
            aliases.append((left, right))
        elif token == "endmodule":
            break
        else:
            master = token
            name = identifier(take())
            if take() != "(":
                fail(f"{path}: unread statement near {master} {name}")
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    fail(f"{path}: unread connection in {name}")
                pin = take()
                take()
                if tokens[position] == ")":
                    take()
                    continue
                connection = reference()
                if isinstance(connection, list):
                    for index, bit in enumerate(reversed(connection)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = connection
                take()
            take()
            cells[name] = (master, pins)
    return cells, ports, aliases


def read_dump(path):
    cells, ports, nets, places = {}, {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                nets[fields[1]] = fields[2]
            elif fields[0] == "inst":
                cells[fields[1]] = (fields[2], {})
                places[fields[1]] = (int(fields[3]) + int(fields[5]) // 2, int(fields[4]) + int(fields[6]) // 2,
                                     int(fields[5]), fields[7])
            elif fields[0] == "pin":
                cells[fields[1]][1][fields[2]] = fields[3]
            elif fields[0] == "port":
                ports[fields[1]] = (fields[2].lower(), fields[3])
            else:
                fail(f"{path}: unread line {line.strip()[:80]}")
    return cells, ports, nets, places


# simulation

ENUMERATED = set()


def chunk_modes(salt, cache={}):
    """Per chunk of patterns, whether every variable draws its own bias or all share one.

    A wide AND or OR of register outputs is almost never 1 (or 0) when each variable
    has its own bias, so a net that differs from another only through such a term looks
    equal to it in every pattern: run 76's patch took the page wait count's reset from a
    net that ORs the core reset with a 20-input AND, and sign-off's equivalence check
    found page_wait_count[25] and [31] wrong. In a shared chunk every variable is
    mostly 1 (dense) or mostly 0 (sparse), so such terms take both values.
    """
    if salt not in cache:
        generator = random.Random(hashlib.sha256(f"{salt}:chunk modes".encode()).digest())
        cache[salt] = [generator.choice(("own", "own", "dense", "sparse")) for _ in range(WIDTH // CHUNK)]
    return cache[salt]


def value_of(key, salt):
    # a bus named for enumeration counts through its values with the pattern's index,
    # so that each value of an address meets every other variable's random values
    if key[0] == "port" and key[1].split("[")[0] in ENUMERATED and "[" in key[1]:
        bit = int(key[1].split("[")[1].rstrip("]"))
        run = 1 << bit
        unit = ((1 << run) - 1) << run
        return unit * (MASK // ((1 << (2 * run)) - 1))
    # otherwise chunks of 4,096 patterns, each with a bias of its own for each variable
    # or one that all variables share (chunk_modes)
    generator = random.Random(hashlib.sha256(f"{salt}:{key}".encode()).digest())
    modes = chunk_modes(salt)
    value = 0
    for chunk in range(WIDTH // CHUNK):
        words = [generator.getrandbits(CHUNK) for _ in range(6)]
        bias = generator.randrange(6)
        if modes[chunk] == "dense":
            bits = words[0] | words[1] | words[2] | words[3] | words[4] | words[5]
        elif modes[chunk] == "sparse":
            bits = words[0] & words[1] & words[2] & words[3] & words[4] & words[5]
        elif bias == 0 or bias == 1:
            bits = words[0]
        elif bias == 2:
            bits = words[0] & words[1]
        elif bias == 3:
            bits = words[0] | words[1]
        elif bias == 4:
            bits = words[0] & words[1] & words[2] & words[3]
        else:
            bits = words[0] | words[1] | words[2] | words[3]
        value |= bits << (chunk * CHUNK)
    return value


def pin_direction(entry, pin):
    return entry["pins"].get(pin, entry["pins"].get(pin.split("[")[0]))


class Netlist:
    def __init__(self, cells, library, port_nets, aliases=()):
        # an assigned net is renamed to its source throughout
        rename = {}
        for left, right in aliases:
            rename[left] = right
        def resolve(net):
            seen = set()
            while net in rename and net not in seen:
                seen.add(net)
                net = rename[net]
            return net
        self.cells = {name: (master, {pin: resolve(net) for pin, net in pins.items()})
                      for name, (master, pins) in cells.items()}
        self.port_nets = {port: (direction, resolve(net) if net else net)
                          for port, (direction, net) in port_nets.items()}
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            entry = self.cell_entry(master)
            for pin, net in pins.items():
                direction = pin_direction(entry, pin)
                if direction is None:
                    fail(f"{master} has no pin {pin} in Liberty")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell_entry(self, master):
        base = VT_SUFFIX.sub("", master)
        if base not in self.library:
            fail(f"no Liberty cell for {master}")
        return self.library[base]

    def is_sequential(self, master):
        entry = self.cell_entry(master)
        return entry["sequential"] or not entry["functions"]

    def simulate(self, salt, functions):
        values = {"1'b0": 0, "1'b1": MASK}
        for port, (direction, net) in self.port_nets.items():
            if direction == "input" and net:
                values[net] = value_of(("port", port), salt)
        combinational = []
        for name, (master, pins) in self.cells.items():
            entry = self.cell_entry(master)
            if self.is_sequential(master):
                for pin, net in pins.items():
                    if pin_direction(entry, pin) == "output":
                        values[net] = value_of(("register", name, pin), salt)
            else:
                combinational.append(name)
        pending = {}
        waiting = {}
        order = []
        for name in combinational:
            master, pins = self.cells[name]
            entry = self.cell_entry(master)
            count = 0
            for pin, net in pins.items():
                if entry["pins"][pin] == "input" and net not in values and net in self.driver:
                    waiting.setdefault(net, []).append(name)
                    count += 1
            pending[name] = count
            if count == 0:
                order.append(name)
        index = 0
        while index < len(order):
            name = order[index]
            index += 1
            master, pins = self.cells[name]
            entry = self.cell_entry(master)
            arguments = {pin: 0 for pin, direction in entry["pins"].items() if direction == "input"}
            for pin, net in pins.items():
                if entry["pins"][pin] == "input":
                    arguments[pin] = values.get(net, 0)
            for pin, net in pins.items():
                if entry["pins"][pin] != "output":
                    continue
                key = (VT_SUFFIX.sub("", master), pin)
                if key not in functions:
                    functions[key] = compile_function(entry["functions"][pin])
                values[net] = functions[key](arguments)
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        order.append(follower)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} cells never evaluated (a loop), first {stuck[0]}")
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--database", required=True, help="tab-separated dump of the routed database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the platform's NLDM Liberty")
    parser.add_argument("--patch", required=True, help="Tcl list of edits for flow/eco_func.tcl")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--leaves-out", required=True, help="clock leaf nets that gain registers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_func")
    parser.add_argument("--leaf-sinks", type=int, default=4, help="new registers on one clock leaf at most")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that scan rewired")
    parser.add_argument("--enumerate", nargs="*", default=[], help="input buses that count through their values")
    arguments = parser.parse_args()
    ENUMERATED.update(arguments.enumerate)

    libraries = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_RVT_TT_*.lib*")))
    libraries += glob.glob(os.path.join(arguments.liberty, "fakeram7_64x256.lib"))
    library = parse_liberty(libraries)
    if not library:
        fail(f"no Liberty read from {arguments.liberty}")

    synthesis_cells, synthesis_ports, aliases = read_synthesis(arguments.synthesis)
    database_cells, database_ports, _, places = read_dump(arguments.database)
    functional = {name: cell for name, cell in database_cells.items() if cell[1]}

    # the synthesis names registers as Verilog does, the database escapes brackets
    new_cells = {odb_name(name): cell for name, cell in synthesis_cells.items()}
    new_port_nets = {name: (direction, name) for name, direction in synthesis_ports.items()}
    new = Netlist(new_cells, library, new_port_nets, aliases)
    old = Netlist(functional, library, database_ports)

    functions = {}
    signatures_new, signatures_old = {}, {}
    for salt in ("first", "second"):
        for values, store in ((new.simulate(salt, functions), signatures_new),
                              (old.simulate(salt, functions), signatures_old)):
            for net, value in values.items():
                store.setdefault(net, []).append(value)
    signatures_new = {net: tuple(value) for net, value in signatures_new.items()}
    signatures_old = {net: tuple(value) for net, value in signatures_old.items()}
    constants = {(0, 0), (MASK, MASK)}

    # database nets by signature, roots first: a buffer's output is the last choice
    input_nets = {net for direction, net in database_ports.values() if direction == "input"}
    port_nets = {net for direction, net in database_ports.values()}
    by_signature = {}
    for net, signature in signatures_old.items():
        if signature in constants or (net not in old.driver and net not in input_nets):
            continue
        # a port's own net is the last choice, since every port keeps its buffer at the pin
        driver = old.driver.get(net)
        rank = 1
        if driver:
            master = functional[driver[0]][0]
            rank = 1 if re.match(r"(BUF|HB)", master) else 0
        if net in port_nets:
            rank = 2
        by_signature.setdefault(signature, []).append((rank, net))
    for signature in by_signature:
        by_signature[signature].sort()

    # registers, macros and clock gates
    def flops(netlist):
        return {name: cell for name, cell in netlist.cells.items()
                if re.match(r"(SDFH|DFFHQN)", cell[0])}

    new_flops, old_flops = flops(new), flops(old)
    removed = sorted(set(old_flops) - set(new_flops))
    if removed:
        fail(f"{len(removed)} registers of the database are gone in the new synthesis, first {removed[0]}")
    added = sorted(set(new_flops) - set(old_flops))
    rewired = []
    for name in sorted(set(new_flops) & set(old_flops)):
        if signatures_new[new_flops[name][1]["D"]] != signatures_old[old_flops[name][1]["D"]]:
            rewired.append(name)

    for name, (master, pins) in new.cells.items():
        if not master.startswith("fakeram"):
            continue
        old_pins = functional.get(name, (None, {}))[1]
        for pin, net in pins.items():
            if library["fakeram7_64x256"]["pins"].get(pin) == "input" and pin != "clk":
                if pin not in old_pins or signatures_new[net] != signatures_old[old_pins[pin]]:
                    fail(f"macro input {name}/{pin} changes, which the patch does not cover")

    clock_gate_enables = {signatures_old[pins["ENA"]] for master, pins in functional.values()
                          if master.startswith("ICG")}
    for name, (master, pins) in new.cells.items():
        if master.startswith("ICG") and signatures_new[pins["ENA"]] not in clock_gate_enables:
            fail(f"clock gate {name} has an enable that no clock gate of the database has")

    for port, direction in synthesis_ports.items():
        if direction != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if signatures_new.get(new.port_nets[port][1]) != signatures_old.get(database_ports[port][1]):
            fail(f"output {port} changes other than through a register, which the patch does not cover")

    # cells copied from the new synthesis
    # a net whose values equal a database net's in every pattern is taken from the
    # database, except in the cone of a register that the check below found still wrong
    flop_outputs = {}
    for name in added:
        flop_outputs[new_flops[name][1]["QN"]] = name

    def build(rewired, untrusted):
        operations = []
        copied = {}
        provided = {}
        new_nets = []

        def fresh_net():
            name = f"{arguments.prefix}_net_{len(new_nets) + 1}"
            new_nets.append(name)
            operations.append(("net", name))
            return name

        def provide(net, trusted):
            if (net, trusted) in provided:
                return provided[(net, trusted)]
            signature = signatures_new.get(net)
            if signature is None:
                fail(f"net {net} of the new synthesis was never simulated")
            driver = new.driver.get(net)
            sequential = driver is not None and new.is_sequential(new.cells[driver[0]][0])
            if (trusted or sequential or driver is None) and signature not in constants and signature in by_signature:
                provided[(net, trusted)] = by_signature[signature][0][1]
                return provided[(net, trusted)]
            if net in flop_outputs:
                if (net, True) not in provided:
                    provided[(net, True)] = fresh_net()
                provided[(net, trusted)] = provided[(net, True)]
                return provided[(net, trusted)]
            if driver is None:
                fail(f"net {net} of the new synthesis has no driver and no match")
            name, pin = driver
            master, pins = new.cells[name]
            if sequential:
                fail(f"register output {name}/{pin} has no match in the database")
            cell = f"{arguments.prefix}_{name.strip('_')}" + ("" if trusted else "_copy")
            copied[(name, trusted)] = cell
            outputs = {}
            for cell_pin, cell_net in pins.items():
                if new.cell_entry(master)["pins"][cell_pin] == "output":
                    outputs[cell_pin] = fresh_net()
                    provided[(cell_net, trusted)] = outputs[cell_pin]
            operations.append(("cell", cell, master))
            for cell_pin, output in outputs.items():
                operations.append(("connect", cell, cell_pin, output))
            for cell_pin, cell_net in pins.items():
                if new.cell_entry(master)["pins"][cell_pin] == "input":
                    operations.append(("connect", cell, cell_pin, provide(cell_net, trusted)))
            return provided[(net, trusted)]

        for name in rewired:
            operations.append(("connect", name, "D", provide(new_flops[name][1]["D"], name not in untrusted)))

        # new registers as scan flops
        for name in added:
            master, pins = new_flops[name]
            output = provide(pins["QN"], True)
            operations.append(("cell", name, master.replace("DFFHQN", "SDFH")))
            operations.append(("connect", name, "QN", output))
            operations.append(("connect", name, "D", provide(pins["D"], name not in untrusted)))
        return operations, copied, provided, new_nets

    # check on fresh patterns: the database with the patch applied against the new
    # synthesis, register by register. a register found different joins the rewired
    # ones; one that is rewired already has a wrong match in its cone, and its cone is
    # copied whole.
    untrusted = set()
    new_values = {salt: new.simulate(salt, functions) for salt in ("check-first", "check-second")}
    for attempt in range(6):
        operations, copied, provided, new_nets = build(rewired, untrusted)
        patched = {name: (master, dict(pins)) for name, (master, pins) in functional.items()}
        for operation in operations:
            if operation[0] == "cell":
                patched[operation[1]] = (operation[2], {})
            elif operation[0] == "connect":
                patched[operation[1]][1][operation[2]] = operation[3]
        patched_netlist = Netlist(patched, library, database_ports)
        wrong = set()
        for salt, values in new_values.items():
            patched_values = patched_netlist.simulate(salt, functions)
            for name, (master, pins) in new_flops.items():
                if values[pins["D"]] != patched_values[patched[name][1]["D"]]:
                    wrong.add(name)
        print(f"eco-patch: check {attempt + 1}: {len(rewired)} rewired, {len(wrong)} registers differ")
        if not wrong:
            break
        for name in wrong:
            if name in rewired or name in added:
                untrusted.add(name)
            else:
                rewired.append(name)
        rewired.sort()
    else:
        fail(f"{len(wrong)} registers still differ after six rounds, first {sorted(wrong)[0]}")

    old_clock_of = {name: pins["CLK"] for name, (master, pins) in old_flops.items()}

    # places: each new cell at the mean of what it connects to, a few rounds
    driver_place = {}
    for net, (cell, pin) in old.driver.items():
        driver_place[net] = places[cell][:2]
    cell_nets = {}
    for operation in operations:
        if operation[0] == "connect":
            cell_nets.setdefault(operation[1], []).append(operation[3])
    new_cell_names = [operation[1] for operation in operations if operation[0] == "cell"]
    rewired_d = {}
    for operation in operations:
        if operation[0] == "connect" and operation[1] in rewired:
            rewired_d.setdefault(operation[3], []).append(places[operation[1]][:2])
    position = {}
    net_members = {}
    for cell, nets in cell_nets.items():
        for net in nets:
            net_members.setdefault(net, []).append(cell)
    for cell in new_cell_names:
        anchors = [driver_place[net] for net in cell_nets.get(cell, []) if net in driver_place]
        position[cell] = tuple(sum(axis) / len(anchors) for axis in zip(*anchors)) if anchors else None
    known = [value for value in position.values() if value]
    centre = tuple(sum(axis) / len(known) for axis in zip(*known)) if known else (0, 0)
    for cell in position:
        if position[cell] is None:
            position[cell] = centre
    for _ in range(30):
        moved = {}
        for cell in new_cell_names:
            points = []
            for net in cell_nets.get(cell, []):
                if net in driver_place:
                    points.append(driver_place[net])
                for member in net_members.get(net, []):
                    if member != cell:
                        points.append(position[member] if member in position else places[member][:2])
                points.extend(rewired_d.get(net, []))
            moved[cell] = tuple(sum(axis) / len(points) for axis in zip(*points)) if points else position[cell]
        position = moved

    # clock leaf: the nearest driver among the leaf nets of the registers that share the
    # new register's clock in the new synthesis
    new_clock_flops = {}
    for name, (master, pins) in new_flops.items():
        new_clock_flops.setdefault(pins["CLK"], []).append(name)
    clock_choice = {}
    leaf_load = {}
    for name in added:
        siblings = [flop for flop in new_clock_flops[new_flops[name][1]["CLK"]] if flop in old_flops]
        if not siblings:
            fail(f"new register {name} has no clock sibling in the database")
        leaves = {}
        for sibling in siblings:
            net = old_clock_of[sibling]
            driver = old.driver.get(net)
            leaves[net] = places[driver[0]][:2] if driver else places[sibling][:2]
        x, y = position[name]
        open_leaves = [leaf for leaf in leaves if leaf_load.get(leaf, 0) < arguments.leaf_sinks]
        if not open_leaves:
            fail(f"new register {name}: every leaf net of its clock has {arguments.leaf_sinks} new sinks")
        net = min(open_leaves, key=lambda leaf: math.hypot(leaves[leaf][0] - x, leaves[leaf][1] - y))
        leaf_load[net] = leaf_load.get(net, 0) + 1
        clock_choice[name] = (net, len(leaves), len(siblings))
        operations.append(("connect", name, "CLK", net))

    # scan: each new register goes ahead of the nearest register of its domain's chains
    chains = []
    domain_of = {}
    with open(arguments.chains) as handle:
        for line in handle:
            if line.startswith("chain "):
                _, index, domain, _ = line.split()
                chains.append([domain, []])
            elif line.strip():
                chains[-1][1].append(line.strip())
                domain_of[line.strip()] = len(chains) - 1
    scan_places = []
    for name in added:
        sibling = [flop for flop in new_clock_flops[new_flops[name][1]["CLK"]] if flop in domain_of][0]
        domain = chains[domain_of[sibling]][0]
        x, y = position[name]
        best = None
        for index, (chain_domain, members) in enumerate(chains):
            if chain_domain != domain:
                continue
            for order, member in enumerate(members):
                if "sync_stage" in member or member not in places:
                    continue
                distance = math.hypot(places[member][0] - x, places[member][1] - y)
                if best is None or distance < best[0]:
                    best = (distance, index, order, member)
        _, index, order, member = best
        chains[index][1].insert(order, name)
        scan_places.append((name, member, index))
        operations.append(("scan_before", name, member))

    with open(arguments.leaves_out, "w") as handle:
        for net in sorted({choice[0] for choice in clock_choice.values()}):
            handle.write(f"{net}\n")

    with open(arguments.chains_out, "w") as handle:
        for index, (domain, members) in enumerate(chains):
            handle.write(f"chain {index} {domain} {len(members)}\n")
            for member in members:
                handle.write(f"  {member}\n")

    with open(arguments.patch, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the new synthesis and the database's dump\n")
        handle.write("set eco_operations {\n")
        for operation in operations:
            handle.write("    {" + " ".join("{" + str(field) + "}" for field in operation) + "}\n")
        handle.write("}\n")
        handle.write("set eco_places {\n")
        for cell in new_cell_names:
            x, y = position[cell]
            handle.write(f"    {{{{{cell}}} {int(x)} {int(y)}}}\n")
        handle.write("}\n")

    # what the patch frees and touches, for the eco's goals: the old cone of each
    # rewired input, swept as flow/eco_func.tcl sweeps it, and the existing nets that
    # gain or lose a pin
    readers = {net: len(loads) for net, loads in old.loads.items()}
    port_net_set = {net for direction, net in database_ports.values()}
    touched = set()
    seeds = []
    for operation in operations:
        if operation[0] == "connect" and operation[1] in functional:
            previous = functional[operation[1]][1].get(operation[2])
            if previous:
                readers[previous] -= 1
                seeds.append(previous)
                touched.add(previous)
        if operation[0] == "connect" and operation[3] not in new_nets:
            touched.add(operation[3])
            if operation[1] not in functional:
                readers[operation[3]] = readers.get(operation[3], 0) + 1
        if operation[0] == "scan_before":
            touched.add(functional[operation[2]][1]["SI"])
            touched.add(functional[operation[2]][1]["SE"])
    freed = []
    while seeds:
        following = []
        for net in seeds:
            if readers.get(net, 0) > 0 or net in port_net_set or net not in old.driver:
                continue
            cell, _ = old.driver[net]
            master, pins = functional[cell]
            if cell in [entry[0] for entry in freed] or old.is_sequential(master):
                continue
            entry = old.cell_entry(master)
            freed.append((cell, master))
            touched.add(net)
            for pin, input_net in pins.items():
                if pin_direction(entry, pin) == "input":
                    readers[input_net] -= 1
                    touched.add(input_net)
                    following.append(input_net)
        seeds = following

    masters = {}
    for operation in operations:
        if operation[0] == "cell":
            masters[VT_SUFFIX.sub("", operation[2])] = masters.get(VT_SUFFIX.sub("", operation[2]), 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write(f"registers rewired: {len(rewired)}\n")
        for name in rewired:
            handle.write(f"  {name}\n")
        handle.write(f"registers added: {len(added)}\n")
        for name in added:
            net, leaves, siblings = clock_choice[name]
            handle.write(f"  {name} clock {net} (nearest of {leaves} leaf nets of {siblings} registers)\n")
        handle.write(f"cells added: {len(new_cell_names)} ({len(added)} registers, {len(copied)} gates)\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"nets added: {len(new_nets)}\n")
        handle.write(f"nets matched in the database: {len(set(provided.values()) - set(new_nets))}\n")
        handle.write(f"cells freed: {len(freed)}\n")
        handle.write(f"existing nets touched: {len(touched)}\n")
        handle.write("scan insertions:\n")
        for name, member, index in scan_places:
            handle.write(f"  {name} ahead of {member} in chain {index}\n")
    print(f"eco-patch: {len(rewired)} registers rewired, {len(added)} added, {len(copied)} gates copied, "
          f"{len(new_nets)} nets added, {len(freed)} cells freed, {len(touched)} existing nets touched")


if __name__ == "__main__":
    main()
