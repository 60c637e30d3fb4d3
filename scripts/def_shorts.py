"""Shorts between the routed nets of an ECO and every other net of a DEF.

The functional ECO routes its changed nets in a scratch session in which every other net
is held as special wires (flow/eco_route.tcl). The detailed router there reported no
marker, yet run 81's layout-versus-schematic check found 70 shorts: the router had put
M2 shapes of routed nets on held M2 wires (runs/13-functional-eco.rst). This script
finds such overlaps in the spliced DEF, so that the stage can free the held net and
route again, and no database with a short is written.

Every wire segment becomes a box of the layer's width from the technology LEF, extended
by half the width at its ends, every patch (RECT) its own box, and every via the metal
boxes of its LEF definition. A box of a listed net that overlaps a box of another net on
the same layer is a short. Only listed nets' boxes are compared, each against the boxes
of every net: the rest of the wiring is the start database's, which its own sign-off
checked.

With --pins CELL_LEF..., the M1 and M2 pin shapes of the cells on the listed nets
count as boxes of those nets too, and their M1 and M2 obstructions as boxes of the cell. Run on the DEF that the stage writes before the route,
this finds kept wires that a new cell's pin lies under: the register flavour's scan
input has an M2 pin, and the router, which holds kept wires and pins alike as fixed,
reports no marker between the two.

usage: def_shorts.py TECH_LEF DEF NET_LIST [NET_LIST ...] [--held OUT] [--pins CELL_LEF ...]
prints each pair of nets that touch, writes the names of the pairs' nets that no list
names and that are not clock nets to OUT, and exits 1 if there is any short.
"""
import collections
import re
import sys

GRID = 2000


def read_lef(path):
    text = open(path).read()
    width = {}
    for match in re.finditer(r"LAYER (M\d)\s.*?WIDTH ([\d.]+) ;.*?END \1", text, re.S):
        width[match.group(1)] = round(float(match.group(2)) * 1000)
    vias = {}
    for match in re.finditer(r"\nVIA (\S+)[^\n]*\n(.*?)END \1", text, re.S):
        boxes, layer = [], None
        for line in match.group(2).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer and layer.startswith("M"):
                boxes.append((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
        vias[match.group(1)] = boxes
    if not width or not vias:
        raise SystemExit(f"def-shorts: no layers or vias read from {path}")
    return width, vias


def net_boxes(entry, width, vias, name):
    """Metal boxes of one NETS entry."""
    boxes = []
    if "+ ROUTED" not in entry:
        return boxes
    body = entry[entry.index("+ ROUTED") + 2:]
    for part in re.split(r"\bNEW\b|\bROUTED\b", body):
        part = part.strip()
        if not part or part.startswith("+ USE") or part.startswith("+"):
            continue
        match = re.match(r"(M\d)(?: TAPER)?\s+(.*)$", part, re.S)
        if not match:
            raise SystemExit(f"def-shorts: unparsed routing of {name}: {part[:80]}")
        layer, rest = match.groups()
        if layer not in width:
            raise SystemExit(f"def-shorts: no width for {layer} ({name})")
        head = rest.split("RECT")[0]
        points, x, y = [], None, None
        for a, b in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", head):
            x = x if a == "*" else int(a)
            y = y if b == "*" else int(b)
            points.append((x, y))
        if not points:
            raise SystemExit(f"def-shorts: no point in routing of {name}: {part[:80]}")
        half = width[layer] // 2
        if "RECT" in rest:
            offsets = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT")[1])[:4]]
            x, y = points[0]
            boxes.append((layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        tail = head.split(")")[-1].split()
        if tail:
            if tail[0] not in vias:
                raise SystemExit(f"def-shorts: via {tail[0]} of {name} is not in the technology LEF")
            x, y = points[-1]
            for via_layer, a, b, c, d in vias[tail[0]]:
                boxes.append((via_layer, x + a, y + b, x + c, y + d))
    return boxes


ORIENTS = ("N", "S", "FN", "FS")


def read_cells(paths):
    """Pin boxes on M1 and M2 and the size of each macro of the cell LEFs."""
    cells = {}
    for path in paths:
        name = pin = layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, pin = words[1], None
                cells[name] = {"size": None, "pins": {}}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif name and words[:1] == ["OBS"]:
                pin = "__obs__"
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and pin and words[:1] == ["RECT"] and layer in ("M1", "M2"):
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                cells[name]["pins"].setdefault(pin, []).append((layer,) + box)
    if not cells:
        raise SystemExit("def-shorts: no cell read")
    return cells


def placed_box(box, place, size):
    layer, x1, y1, x2, y2 = box
    x, y, orient = place
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (layer, x + x1, y + y1, x + x2, y + y2)


def add_to_grid(grid, box):
    for gx in range(box[2] // GRID, box[4] // GRID + 1):
        for gy in range(box[3] // GRID, box[5] // GRID + 1):
            grid[(box[1], gx, gy)].append(box)


def main():
    arguments = sys.argv[1:]
    cell_lefs = []
    if "--pins" in arguments:
        index = arguments.index("--pins")
        cell_lefs = arguments[index + 1:]
        del arguments[index:]
    held_out = None
    if "--held" in arguments:
        index = arguments.index("--held")
        held_out = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) < 3:
        raise SystemExit(__doc__)
    lef_path, def_path, lists = arguments[0], arguments[1], arguments[2:]
    width, vias = read_lef(lef_path)
    listed = set()
    for path in lists:
        listed |= set(open(path).read().split())
    text = open(def_path).read()
    if "UNITS DISTANCE MICRONS 1000 ;" not in text:
        raise SystemExit("def-shorts: the DEF is not in units of 1000 a micron")
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    places, masters = {}, {}
    if cell_lefs:
        cells = read_cells(cell_lefs)
        components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
            instance, master, x, y, orient = match.groups()
            places[instance] = (int(x), int(y), orient)
            masters[instance] = master
    grid = collections.defaultdict(list)
    mine = []
    seen = set()
    clocks = set()
    for entry in section.split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        seen.add(name)
        if "+ USE CLOCK" in entry:
            clocks.add(name)
        boxes = net_boxes(entry, width, vias, name)
        if cell_lefs and name in listed:
            head = entry.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "PIN":
                    continue
                master = cells.get(masters.get(instance))
                if master is None or places[instance][2] not in ORIENTS:
                    raise SystemExit(f"def-shorts: no cell or orientation for {instance} ({name})")
                for box in master["pins"].get(pin, []):
                    boxes.append(placed_box(box, places[instance], master["size"]))
                # the cell's own M1 and M2 obstructions, once for each cell
                owner = f"inst:{instance}"
                if owner not in listed:
                    listed.add(owner)
                    for box in master["pins"].get("__obs__", []):
                        obstruction = (owner,) + placed_box(box, places[instance], master["size"])
                        mine.append(obstruction)
                        add_to_grid(grid, obstruction)
        for box in boxes:
            if name in listed:
                mine.append((name,) + box)
            add_to_grid(grid, (name,) + box)
    missing = sorted(name for name in listed - seen if not name.startswith("inst:"))
    if missing:
        raise SystemExit(f"def-shorts: {len(missing)} listed nets are not in the DEF, first {missing[0]}")
    pairs = {}
    for name, layer, x1, y1, x2, y2 in mine:
        for gx in range(x1 // GRID, x2 // GRID + 1):
            for gy in range(y1 // GRID, y2 // GRID + 1):
                for other in grid[(layer, gx, gy)]:
                    if other[0] != name and other[2] < x2 and x1 < other[4] and other[3] < y2 and y1 < other[5]:
                        pairs.setdefault(tuple(sorted((name, other[0]))), (layer, max(x1, other[2]), max(y1, other[3])))
    held = sorted({net for pair in pairs for net in pair if net not in listed and net not in clocks})
    held_clocks = sorted({net for pair in pairs for net in pair if net not in listed and net in clocks})
    if held_clocks:
        print(f"def-shorts: {len(held_clocks)} clock nets in shorts, which are not freed: {' '.join(held_clocks[:5])}")
    for (first, second), (layer, x, y) in sorted(pairs.items()):
        print(f"short {first} {second} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f})")
    if held_out:
        with open(held_out, "w") as handle:
            handle.write("".join(f"{net}\n" for net in held))
    if pairs:
        print(f"FAIL def-shorts: {len(pairs)} pairs of nets touch, {len(held)} of their nets not listed and not clocks")
        sys.exit(1)
    print(f"PASS def-shorts: no box of {len(listed)} listed nets touches another net")


if __name__ == "__main__":
    main()
