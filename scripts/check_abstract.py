import csv
import fnmatch
import re
import sys

# reserved m7 tracks, in nm from the west edge
# a monitor wire is 32 nm wide on its track, and the block's metal keeps 32 nm from it
# when it is of minimum width (or says so by a design rule width), 72 nm otherwise
FIRST_TRACK = 16
TRACK_PITCH = 192
MONITOR_HALF_WIDTH = 16
MIN_WIDTH = 32
NARROW_SPACING = 32
WIDE_SPACING = 72

# pin groups: edge and layer
PIN_PLACES = [
    (["agg_*"], "west", "M4"),
    (["dma_*"], "east", "M4"),
    (["apb_*", "pclk", "presetn"], "north", "M5"),
    (["test_mode", "scan_en", "scan_in*", "scan_out*"], "north", "M5"),
    (["clk", "rst_n"], "south", "M5"),
]
WHOLE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]
SUPPLY_LAYER = "M9"

failures = 0


def report(status, name, message):
    global failures
    print(f"{status} {name}: {message}")
    if status == "FAIL":
        failures += 1


def finish():
    print(f"abstract check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def nm(text):
    return round(float(text) * 1000)


def read_lef(path):
    size = None
    pins = {}
    obstructions = []
    section = None
    name = None
    layer = None
    rule_width = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
                pins[name] = {"use": None, "shapes": []}
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "USE" and section == "pin":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER" and section:
                layer = words[1]
                rule_width = None
                if "DESIGNRULEWIDTH" in words:
                    rule_width = nm(words[words.index("DESIGNRULEWIDTH") + 1])
                elif "SPACING" in words:
                    raise ValueError(f"line {number}: obstruction spacing is not read by this check")
            elif words[0] == "RECT" and section:
                box = tuple(nm(word) for word in words[1:5])
                shape = (layer, box, rule_width)
                if section == "pin":
                    pins[name]["shapes"].append(shape)
                else:
                    obstructions.append(shape)
            elif words[0] in ("POLYGON", "VIA", "PATH") and section:
                raise ValueError(f"line {number}: {words[0]} is not read by this check")
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == name:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obstruction":
                section = None
    if size is None:
        raise ValueError("no SIZE")
    return size, pins, obstructions


def reserved_centres(width):
    return range(FIRST_TRACK, width, TRACK_PITCH)


def reach(box, rule_width):
    width = min(box[2] - box[0], box[3] - box[1])
    if rule_width is not None:
        width = rule_width
    return MONITOR_HALF_WIDTH + (NARROW_SPACING if width <= MIN_WIDTH else WIDE_SPACING)


def covered_track(box, rule_width, width):
    low = box[0] - reach(box, rule_width)
    high = box[2] + reach(box, rule_width)
    index = max(0, (low - FIRST_TRACK) // TRACK_PITCH + 1)
    centre = FIRST_TRACK + index * TRACK_PITCH
    if centre < high and centre < width:
        return centre
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: check_abstract.py ABSTRACT.lef BUMPS.csv")
        report("FAIL", "read", "wrong arguments")
        finish()
    lef_path, bumps_path = sys.argv[1:]
    try:
        (width, height), pins, obstructions = read_lef(lef_path)
    except (OSError, ValueError, IndexError) as error:
        report("FAIL", "read", f"{lef_path}: {error}")
        finish()

    # reserved tracks
    offences = []
    m7_shapes = 0
    for owner, shapes in [("obstruction", obstructions)] + [(name, pin["shapes"]) for name, pin in pins.items()]:
        for layer, box, rule_width in shapes:
            if layer not in ("M7", "V6", "V7"):
                continue
            m7_shapes += 1
            centre = covered_track(box, rule_width, width)
            if centre is not None:
                offences.append(f"{owner} on {layer} at x {box[0] / 1000:.3f} to {box[2] / 1000:.3f} um, "
                                f"track at {centre / 1000:.3f} um")
    tracks = len(reserved_centres(width))
    if offences:
        report("FAIL", "reserved_tracks", f"{len(offences)} shapes cover reserved tracks, first {offences[0]}")
    else:
        report("PASS", "reserved_tracks", f"{m7_shapes} shapes on M7, V6 and V7, none on the {tracks} reserved tracks")

    # obstructions
    for layer in WHOLE_LAYERS:
        if not any(shape[0] == layer and shape[1] == (0, 0, width, height) for shape in obstructions):
            report("FAIL", "obstructions", f"{layer} is not obstructed over the outline")
    strips = sorted(box[0:3:2] for layer, box, _ in obstructions
                    if layer == "M7" and box[1] <= 0 and box[3] >= height)
    open_edge = 0
    gaps = []
    for low, high in strips + [(width, width)]:
        if low > open_edge:
            gaps.append((open_edge, low))
        open_edge = max(open_edge, high)
    window = MONITOR_HALF_WIDTH + NARROW_SPACING
    closed = [centre for centre in reserved_centres(width)
              if not any(low <= max(0, centre - window) and high >= min(width, centre + window) for low, high in gaps)]
    stray = [(low, high) for low, high in gaps
             if not any(low >= centre - window and high <= centre + window
                        for centre in range(FIRST_TRACK, width + window, TRACK_PITCH))]
    if closed:
        report("FAIL", "obstructions", f"{len(closed)} reserved tracks have no open M7 window, first at x {closed[0] / 1000:.3f} um")
    if stray:
        low, high = stray[0]
        report("FAIL", "obstructions", f"{len(stray)} M7 gaps hold no reserved track, first x {low / 1000:.3f} to {high / 1000:.3f} um")
    if not closed and not stray:
        report("PASS", "obstructions", f"{', '.join(WHOLE_LAYERS)} whole, M7 in {len(strips)} strips with {len(gaps)} open windows")

    # signal pins on their edges
    counts = {}
    misplaced = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        places = [(edge, layer) for patterns, edge, layer in PIN_PLACES
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not places:
            misplaced.append(f"{name} belongs to no pin group")
            continue
        edge, layer = places[0]
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
        for shape_layer, box, _ in pin["shapes"]:
            touches = {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0, "north": box[3] == height}
            inside = box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height
            if shape_layer != layer or not touches[edge] or not inside:
                misplaced.append(f"{name} on {shape_layer} at x {box[0] / 1000:.3f} to {box[2] / 1000:.3f}, "
                                 f"y {box[1] / 1000:.3f} to {box[3] / 1000:.3f} um is off the {edge} edge on {layer}")
        counts[edge] = counts.get(edge, 0) + 1
    if misplaced:
        report("FAIL", "pins", f"{len(misplaced)} signal pin shapes off their edge, first {misplaced[0]}")
    elif not counts:
        report("FAIL", "pins", "no signal pin")
    else:
        report("PASS", "pins", ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(counts.items())))

    # supply pins under the bumps
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in supply.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            report("FAIL", "supply", f"{name} has shapes on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
    try:
        with open(bumps_path) as source:
            bumps = list(csv.DictReader(line for line in source if not line.startswith("#")))
    except OSError as error:
        report("FAIL", "read", f"{bumps_path}: {error}")
        finish()
    if not bumps:
        report("FAIL", "read", f"{bumps_path} holds no bump")
    landed = 0
    for bump in bumps:
        net = bump["net"]
        x, y, half = nm(bump["x"]), nm(bump["y"]), nm(bump["size"]) // 2
        pad = (x - half, y - half, x + half, y + half)
        if net not in supply:
            report("FAIL", "supply", f"bump {bump['bump']} is on {net}, which is no supply pin")
            continue
        under = [box for layer, box, _ in supply[net]["shapes"]
                 if box[0] < pad[2] and box[2] > pad[0] and box[1] < pad[3] and box[3] > pad[1]]
        if not under:
            report("FAIL", "supply", f"bump {bump['bump']} of {net} lands on no {net} pin shape")
        else:
            landed += 1
    if landed == len(bumps) and bumps:
        report("PASS", "supply", f"{', '.join(sorted(supply))} on {SUPPLY_LAYER} only, every one of {len(bumps)} bumps over a pin of its net")

    finish()


main()
