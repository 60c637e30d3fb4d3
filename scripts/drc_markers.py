"""Design-rule markers that an ECO's route added, and what the next route attempt does about them.

The functional ECO routes its changed nets in a scratch session in which every other net
is held as special wires (flow/eco_route.tcl). There the detailed router checks shorts
against held wires but not corner spacing, end-of-line or metal spacing: on run 82's
second round its own check of the scratch DEF found no marker, while the same check of
the spliced DEF found 218 corner spacings, all between a routed net and a held one
(runs/13-functional-eco.rst). The stage therefore runs the router's checker
(drt::check_drc, flow/eco_route.tcl step check) on the spliced DEF and on the start DEF
in the same box, and this script takes the markers of the spliced DEF that the start
DEF does not have.

  box DEF NET_LIST... [--margin DBU]
      prints the box around the wires of the listed nets, in DEF units
  compare REPORT START_REPORT DEF --routed LIST... --redo OUT --keepout OUT
      prints each new marker and decides, for the next attempt, which nets lose their
      wires and are routed again (written to the redo list) and where the routed nets
      must keep out (keep-out boxes of the marker's layer, the marker's box grown on
      each side by the layer's corner spacing). The routed nets are those that the
      lists name, the round's own and those that it routed again. By the objects that a marker names:
        a held clock net, or held signal nets on M3 and above: the routed nets are
          routed again and keep out of the marker's box, so that the held wires stay as
          they are (a routed corner then stands at least the corner spacing from the
          held one);
        held signal nets on M1 or M2, where a keep-out box can bar a pin's access: the
          held nets are routed again with the routed ones;
        routed nets only: they are routed again together, and the router then checks
          them against each other;
        a cell and held nets: the held nets are routed again (a new cell's pin under a
          held wire), since a keep-out box over a pin would bar its access.
      A marker that names one net and no cell is printed and counted but not acted on:
      with a grid of 3 um, the start DEF of release 1.2, which sign-off passed, has 25
      such markers at grid cell edges.
      exit 0: no new marker that names two objects; 1: new markers, with nets to route
      again; 2: new markers that give nothing to do.
"""
import re
import sys

# layers on which the cells' pins are reached: a keep-out box there can bar a pin's
# access (run 86, a trial of this script on run 82's second round: 6 shorts against such
# boxes on M2 in the next attempt)
PIN_LAYERS = ("M1", "M2")
# the technology LEF's corner spacing in nm: 20 on M2 and M3, 40 above
CORNER_SPACING = {"M2": 20, "M3": 20}
MARKER = re.compile(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def fail(message):
    raise SystemExit(f"drc-markers: {message}")


def net_entries(path):
    """Name -> text of each entry of the NETS section."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"no NETS section in {path}")
    result = {}
    for entry in re.split(r"\n(?=\s*- )", match.group(1)):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"unparsed entry in {path}: {entry[:80]}")
        result[words[1]] = entry
    return result


def read_markers(path):
    text = open(path).read()
    markers = []
    for match in MARKER.finditer(text):
        kind, sources, x1, y1, x2, y2, layer = match.groups()
        markers.append((kind.strip(), layer, tuple(round(float(v) * 1000) for v in (x1, y1, x2, y2)),
                        tuple(sources.split())))
    if len(markers) != text.count("violation type:"):
        fail(f"{text.count('violation type:')} markers in {path}, {len(markers)} read")
    return markers


def box(arguments):
    margin = 2000
    if "--margin" in arguments:
        index = arguments.index("--margin")
        margin = int(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) < 2:
        fail("usage: box DEF NET_LIST... [--margin DBU]")
    entries = net_entries(arguments[0])
    names = [name for path in arguments[1:] for name in open(path).read().split() if name]
    xs, ys = [], []
    for name in names:
        if name not in entries:
            fail(f"net {name} is not in {arguments[0]}")
        routing = entries[name].split("+ ROUTED", 1)
        if len(routing) == 2:
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", routing[1]):
                if x != "*":
                    xs.append(int(x))
                if y != "*":
                    ys.append(int(y))
    if not xs or not ys:
        fail("the listed nets have no wires")
    print(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)


def compare(arguments):
    options = {"--redo": None, "--keepout": None}
    routed_lists, rest = [], []
    index = 0
    while index < len(arguments):
        if arguments[index] == "--routed":
            index += 1
            while index < len(arguments) and not arguments[index].startswith("--"):
                routed_lists.append(arguments[index])
                index += 1
        elif arguments[index] in options:
            options[arguments[index]] = arguments[index + 1]
            index += 2
        else:
            rest.append(arguments[index])
            index += 1
    if len(rest) != 3 or not routed_lists or not options["--redo"] or not options["--keepout"]:
        fail("usage: compare REPORT START_REPORT DEF --routed LIST... --redo OUT --keepout OUT")
    report, start_report, def_path = rest
    entries = net_entries(def_path)
    clock = {name for name, entry in entries.items() if re.search(r"\+ USE CLOCK\b", entry)}
    routed = {name for path in routed_lists for name in open(path).read().split() if name}
    start = {marker[:3] for marker in read_markers(start_report)}
    redo, keepout, single, inert = [], [], 0, 0

    def again(name):
        if name not in redo:
            redo.append(name)

    new = [marker for marker in read_markers(report) if marker[:3] not in start]
    for kind, layer, (x1, y1, x2, y2), sources in new:
        nets = [source[4:] for source in sources if source.startswith("net:")]
        cells = [source for source in sources if not source.startswith("net:")]
        print(f"{kind} on {layer} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}): {' '.join(sources)}")
        for name in nets:
            if name not in entries:
                fail(f"marker names net {name}, which {def_path} lacks")
        if len(nets) + len(cells) < 2:
            single += 1
            continue
        mine = [name for name in nets if name in routed]
        held = [name for name in nets if name not in routed]
        if cells:
            targets = mine + [name for name in held if name not in clock]
            for name in targets:
                again(name)
            if not targets:
                inert += 1
        elif not mine:
            inert += 1
        else:
            for name in mine:
                again(name)
            if held and layer in PIN_LAYERS and not any(name in clock for name in held):
                for name in held:
                    again(name)
            elif held:
                bloat = CORNER_SPACING.get(layer, 40)
                keepout.append(f"{layer} {x1 - bloat} {y1 - bloat} {x2 + bloat} {y2 + bloat}")
    with open(options["--redo"], "a") as handle:
        for name in redo:
            handle.write(name + "\n")
    with open(options["--keepout"], "a") as handle:
        for line in keepout:
            handle.write(line + "\n")
    paired = len(new) - single
    print(f"drc-markers: {len(new)} new markers ({single} naming one net only, not acted on, "
          f"{inert} with nothing to route again), {len(redo)} nets to route again, "
          f"{len(keepout)} keep-out boxes")
    if paired == 0:
        return 0
    return 2 if inert else 1


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("box", "compare"):
        fail(__doc__)
    if sys.argv[1] == "box":
        box(sys.argv[2:])
        return 0
    return compare(sys.argv[2:])


if __name__ == "__main__":
    sys.exit(main())
