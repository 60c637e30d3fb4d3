#!/usr/bin/env python3
"""Next-state equivalence of named registers by their algebraic normal form.

Sign-off's equiv check of the functional ECO (run 81) left 115 bits of the framer's
staged_term undecided; none differed. Their next state is the CRC data term, an XOR of
some hundred bits of sequenced_data, which the ECO did not touch. The patched design's
synthesis maps it into other XOR trees than release 1.2's synthesis did, from which the
layout's come (runs/13-functional-eco.rst, "The equiv check"), and a SAT proof of two
differently grouped parities of that width does not end within the check's conflict
limit.

This script decides such registers exactly. It writes the function of each register's
data input, in both netlists, as a polynomial over GF(2) of the cut variables (register
states, macro outputs, input ports): XOR is the sum of the polynomials, AND their
product, with every monomial of even count dropped. That form is canonical, so two
functions are equal if and only if their polynomials are equal. Cells are evaluated from
their Liberty functions; a register's Q is its state and QN the state's inverse;
registers are matched by name, as sign-off's check matches them. A cone that reaches a
cell without a Liberty function other than a register or macro, or whose polynomial
grows past --limit monomials, is an error, never a pass.

usage: anf_equiv.py --synthesis NETLIST.v --database DUMP.tsv --liberty DIR
                    (--registers FILE | --pattern REGEX) [--limit N]
exit 0 if every named register's next state is equal, 1 otherwise.
"""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

sys.setrecursionlimit(100000)


class Undecided(Exception):
    pass


class Poly:
    """A polynomial over GF(2): a set of monomials, each a frozenset of variable ids."""
    __slots__ = ("terms",)
    limit = 1 << 20

    def __init__(self, terms):
        if len(terms) > Poly.limit:
            raise Undecided(f"a polynomial of {len(terms)} monomials, over the limit of {Poly.limit}")
        self.terms = terms

    @staticmethod
    def of(value):
        if isinstance(value, Poly):
            return value
        if value == 0:
            return ZERO
        raise Undecided(f"constant {value!r} in a cell function")

    def __xor__(self, other):
        return Poly(self.terms ^ Poly.of(other).terms)

    __rxor__ = __xor__

    def __and__(self, other):
        other = Poly.of(other)
        result = set()
        for left in self.terms:
            for right in other.terms:
                result ^= {left | right}
        return Poly(frozenset(result))

    __rand__ = __and__

    def __or__(self, other):
        other = Poly.of(other)
        return self ^ other ^ (self & other)

    __ror__ = __or__


ZERO = Poly(frozenset())
ONE = Poly(frozenset([frozenset()]))


class Cone:
    def __init__(self, netlist, ports, label):
        self.netlist = netlist
        self.label = label
        self.memo = {"1'b0": ZERO, "1'b1": ONE}
        self.port_of = {net: port for port, (direction, net) in ports.items() if direction == "input" and net}
        self.functions = {}

    def variable(self, key):
        return Poly(frozenset([frozenset([VARIABLES.setdefault(key, len(VARIABLES))])]))

    def of_net(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in self.port_of:
            value = self.variable(("port", self.port_of[net]))
        elif net not in self.netlist.driver:
            raise Undecided(f"{self.label}: net {net} has no driver and is no input port")
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            entry = self.netlist.cell_entry(master)
            if self.netlist.is_sequential(master):
                if pin == "QN":
                    value = ONE ^ self.variable(("register", name))
                elif pin == "Q":
                    value = self.variable(("register", name))
                else:
                    value = self.variable(("output", name, pin))
            else:
                key = (eco_patch.VT_SUFFIX.sub("", master), pin)
                if key not in self.functions:
                    if pin not in entry["functions"]:
                        raise Undecided(f"{self.label}: {master} has no function for {pin}")
                    self.functions[key] = compile_poly(entry["functions"][pin])
                arguments = {}
                for input_pin, direction in entry["pins"].items():
                    if direction == "input":
                        if input_pin not in pins:
                            raise Undecided(f"{self.label}: {name}/{input_pin} is not connected")
                        arguments[input_pin] = self.of_net(pins[input_pin])
                value = Poly.of(self.functions[key](arguments))
        self.memo[net] = value
        return value

    def next_state(self, register):
        if register not in self.netlist.cells:
            raise Undecided(f"{self.label}: no register {register}")
        master, pins = self.netlist.cells[register]
        if "D" not in pins:
            raise Undecided(f"{self.label}: register {register} ({master}) has no D pin")
        return self.of_net(pins["D"])


VARIABLES = {}


def compile_poly(text):
    # the Liberty function compiler of scripts/eco_patch.py writes the constant 1 and the
    # inversion as its mask; with the mask bound to the polynomial 1 it computes polynomials
    saved = eco_patch.MASK
    eco_patch.MASK = ONE
    try:
        return eco_patch.compile_function(text)
    finally:
        eco_patch.MASK = saved


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--database", required=True, help="tab-separated dump of the routed database")
    parser.add_argument("--liberty", required=True, help="folder of the platform's NLDM Liberty")
    parser.add_argument("--registers", help="file of register names, one a line (as sign-off prints them)")
    parser.add_argument("--pattern", help="regular expression of register names")
    parser.add_argument("--limit", type=int, default=1 << 20, help="monomials of one polynomial at most")
    arguments = parser.parse_args()
    if not arguments.registers and not arguments.pattern:
        parser.error("give --registers or --pattern")
    Poly.limit = arguments.limit

    libraries = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_RVT_TT_*.lib*")))
    libraries += glob.glob(os.path.join(arguments.liberty, "fakeram7_64x256.lib"))
    library = eco_patch.parse_liberty(libraries)
    if not library:
        print(f"FAIL anf-equiv: no Liberty read from {arguments.liberty}")
        return 1
    cells, ports, aliases = eco_patch.read_synthesis(arguments.synthesis)
    synthesis = eco_patch.Netlist({eco_patch.odb_name(name): cell for name, cell in cells.items()}, library,
                                  {name: (direction, name) for name, direction in ports.items()}, aliases)
    database_cells, database_ports, _, _ = eco_patch.read_dump(arguments.database)
    database = eco_patch.Netlist({name: cell for name, cell in database_cells.items() if cell[1]}, library,
                                 database_ports)

    if arguments.registers:
        names = []
        for line in open(arguments.registers):
            words = line.split()
            if words:
                names.append(words[-1])
        # sign-off prints a register by its bit; the netlists name its flop after the bit
        flops = {}
        for name in database.cells:
            flops.setdefault(re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", "")), []).append(name)
        registers = []
        for name in names:
            found = flops.get(name.replace("\\", ""), [])
            if len(found) != 1:
                print(f"FAIL anf-equiv: register {name} matches {len(found)} flops in the database")
                return 1
            registers.append(found[0])
    else:
        registers = sorted(name for name in database.cells
                           if re.search(arguments.pattern, name) and database.is_sequential(database.cells[name][0]))
    if not registers:
        print("FAIL anf-equiv: no register named")
        return 1

    left = Cone(synthesis, synthesis.port_nets, "synthesis")
    right = Cone(database, database.port_nets, "database")
    equal, differ, undecided = 0, [], []
    largest = 0
    for register in registers:
        try:
            first = left.next_state(register)
            second = right.next_state(register)
        except Undecided as reason:
            undecided.append(f"{register}: {reason}")
            continue
        largest = max(largest, len(first.terms), len(second.terms))
        if first.terms == second.terms:
            equal += 1
        else:
            differ.append(f"{register}: {len(first.terms ^ second.terms)} monomials differ")
    for line in differ + undecided:
        print(f"  {line}")
    summary = (f"{len(registers)} registers, {equal} equal, {len(differ)} differ, {len(undecided)} undecided; "
               f"{len(VARIABLES)} cut variables, largest next state {largest} monomials")
    if differ or undecided:
        print(f"FAIL anf-equiv: {summary}")
        return 1
    print(f"PASS anf-equiv: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
