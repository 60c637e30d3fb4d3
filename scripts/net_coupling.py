#!/usr/bin/env python3
"""Compare one net in two SPEF files: ground and coupling capacitance, the
aggressors whose coupling changed most, and the resistance from the driver to
each load.

usage: net_coupling.py BEFORE.spef AFTER.spef NET [COUNT]
"""
import collections
import heapq
import sys


def spef_name(name):
    # spef escapes the hierarchy dots of flattened names
    return name.replace(".", "\\.")


def read_net(path, net):
    names = {}
    target = None
    found = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit(f"{path}: capacitance unit {' '.join(line.split()[1:])}, expected 1 PF")
            if found is None and line[:1] == "*" and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
                if value.strip() == net:
                    target = key
                continue
            if line.startswith("*D_NET"):
                if found is not None:
                    break
                if line.split()[1] in (target, net):
                    target = line.split()[1]
                    found = {"total": float(line.split()[2]), "ground": 0.0,
                             "coupling": collections.Counter(), "loads": [], "driver": None,
                             "resistors": collections.defaultdict(list)}
                continue
            if found is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                break
            elif section == "conn" and line.startswith(("*I", "*P")):
                fields = line.split()
                if fields[2] == "O" or (fields[0] == "*P" and fields[2] == "I"):
                    found["driver"] = fields[1]
                else:
                    found["loads"].append(fields[1])
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}: unread resistance line: {line.strip()}")
                found["resistors"][fields[1]].append((fields[2], float(fields[3])))
                found["resistors"][fields[2]].append((fields[1], float(fields[3])))
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) == 3:
                    found["ground"] += float(fields[2])
                elif len(fields) == 4:
                    first, second = (node.split(":")[0] for node in fields[1:3])
                    other = second if first == target else first
                    found["coupling"][names.get(other, other)] += float(fields[3])
                else:
                    sys.exit(f"{path}: unread capacitance line: {line.strip()}")
    if found is None:
        sys.exit(f"{path}: no net {net}")
    if found["driver"] is None:
        sys.exit(f"{path}: net {net} has no driver")

    # shortest resistive path, which is the path on a tree
    distance = {found["driver"]: 0.0}
    queue = [(0.0, found["driver"])]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        for neighbour, resistance in found["resistors"][node]:
            if here + resistance < distance.get(neighbour, float("inf")):
                distance[neighbour] = here + resistance
                heapq.heappush(queue, (here + resistance, neighbour))
    def pin_name(node):
        instance, pin = node.rsplit(":", 1) if ":" in node else (node, "")
        return (names.get(instance, instance) + (":" + pin if pin else "")).replace("\\", "")
    found["load_ohm"] = {pin_name(load): distance.get(load) for load in found["loads"]}
    if None in found["load_ohm"].values():
        sys.exit(f"{path}: a load of {net} is not reached by its resistors")
    return found


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    net = spef_name(sys.argv[3])
    count = int(sys.argv[4]) if len(sys.argv) == 5 else 5
    before = read_net(sys.argv[1], net)
    after = read_net(sys.argv[2], net)

    print(f"net {sys.argv[3]}, fF   before   after")
    print(f"  total            {before['total'] * 1e3:7.2f} {after['total'] * 1e3:7.2f}")
    print(f"  ground           {before['ground'] * 1e3:7.2f} {after['ground'] * 1e3:7.2f}")
    print(f"  coupling         {sum(before['coupling'].values()) * 1e3:7.2f} "
          f"{sum(after['coupling'].values()) * 1e3:7.2f}")

    aggressors = set(before["coupling"]) | set(after["coupling"])
    change = {name: after["coupling"][name] - before["coupling"][name] for name in aggressors}
    for name in sorted(aggressors, key=lambda name: -abs(change[name]))[:count]:
        print(f"  {name.replace(chr(92), ''):<40} {before['coupling'][name] * 1e3:7.3f} "
              f"{after['coupling'][name] * 1e3:7.3f}")

    print("driver to load, ohm")
    loads = [load for load in after["load_ohm"] if load in before["load_ohm"]]
    loads.sort(key=lambda load: -abs(after["load_ohm"][load] - before["load_ohm"][load]))
    for load in loads[:count]:
        print(f"  {load:<40} {before['load_ohm'][load]:7.1f} {after['load_ohm'][load]:7.1f}")


main()
