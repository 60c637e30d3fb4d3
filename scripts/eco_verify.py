#!/usr/bin/env python3
"""Patched database against the new synthesis, by simulation on fresh random values.

Every register's next state and every output (scan outputs aside) must agree on
values that scripts/eco_patch.py did not use. This catches a wrong match before the
route; the proof is signoff's equiv check on the routed database.
"""

import argparse
import fnmatch
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"])
    parser.add_argument("--enumerate", nargs="*", default=[])
    arguments = parser.parse_args()
    eco_patch.ENUMERATED.update(arguments.enumerate)

    libraries = sorted(glob.glob(os.path.join(arguments.liberty, "asap7sc7p5t_*_RVT_TT_*.lib*")))
    libraries += glob.glob(os.path.join(arguments.liberty, "fakeram7_64x256.lib"))
    library = eco_patch.parse_liberty(libraries)
    cells, ports, aliases = eco_patch.read_synthesis(arguments.synthesis)
    new = eco_patch.Netlist({eco_patch.odb_name(name): cell for name, cell in cells.items()}, library,
                            {name: (direction, name) for name, direction in ports.items()}, aliases)
    database_cells, database_ports, _, _ = eco_patch.read_dump(arguments.database)
    old = eco_patch.Netlist({name: cell for name, cell in database_cells.items() if cell[1]}, library,
                            database_ports)

    functions = {}
    failures = []
    for salt in ("verify-first", "verify-second"):
        new_values = new.simulate(salt, functions)
        old_values = old.simulate(salt, functions)
        registers = 0
        for name, (master, pins) in new.cells.items():
            if not master.startswith("DFFHQN"):
                continue
            registers += 1
            if name not in old.cells:
                failures.append(f"register {name} is missing")
            elif new_values[pins["D"]] != old_values[old.cells[name][1]["D"]]:
                failures.append(f"register {name} has another next state")
        for port, direction in ports.items():
            if direction != "output" or any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
                continue
            if new_values.get(new.port_nets[port][1]) != old_values.get(old.port_nets[port][1]):
                failures.append(f"output {port} differs")
        if failures:
            break
    extra = [name for name, (master, pins) in old.cells.items()
             if master.startswith("SDFH") and name not in new.cells]
    failures += [f"register {name} is not in the new synthesis" for name in extra]
    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"FAIL eco-verify: {len(failures)} differences")
        sys.exit(1)
    print(f"PASS eco-verify: {registers} registers and every output agree on {2 * eco_patch.WIDTH} fresh patterns")


if __name__ == "__main__":
    main()
