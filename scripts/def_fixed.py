"""Hold the wiring near an ECO's routes as FIXED wiring, for the ECO's detailed route.

The functional ECO's detailed route (flow/eco_route.tcl, step route) must not rip up any
wire but those of the nets that it routes, and must check every rule against the wires
that it keeps. A net whose wiring is FIXED meets both: the router does not rip it up,
but loads it as an ordinary net and checks corner spacing, end-of-line and metal spacing
against it. Special wires, which the stage used up to commit 31be8d8, are checked for
shorts only (run 87, runs/13-functional-eco.rst).

The router, though, loads each FIXED net into every worker that it crosses. With all
66,000 held nets FIXED, its first pass took 21 minutes and 37 GB on 8 threads, against
about 5 minutes and 15 GB with them special, and its second pass was as slow (trial on
run 85's first round). So only the wiring near the routes is FIXED, in a DEF for the route session only:

- A held net with a routing line (a segment, a via or a patch, one ROUTED or NEW
  statement of the NETS section) whose box lies within the margin of a global-route
  guide of the nets to route keeps all its wiring, as FIXED wiring. The margin keeps
  every held wire that can come within a spacing rule of a routed wire among them. Its
  lines far from the guides cannot be left out or held as special wires: the router
  checks the connectivity of every net after each pass, FIXED ones too, and stopped on
  a held net whose far lines were left out (DRT-0206, "pin not visited"), and special
  wires beside FIXED ones would touch them as another net's.
- A held net without a line near the guides keeps its wiring as ROUTED, and the route
  session holds it as special wires.
- The listed nets (those to route, and those freed to be routed again) stay as they are.

The list of held nets with FIXED wiring goes to NEAR_OUT. The stage's DEF is not
changed: scripts/def_splice.py takes only the routed nets from the session's DEF.

The script stops if a listed net is missing from the NETS section, if a net entry or a
routing line cannot be read, if a net has a routing statement of another type than
ROUTED, or if the guide file holds no guide.

usage: def_fixed.py IN_DEF OUT_DEF NEAR_OUT GUIDE_FILE MARGIN_DBU NET_LIST...
"""
import re
import sys

# the grid of the nearness test, in DEF units: a fifth of the global route's cell of
# 0.57 um, so that the FIXED wiring reaches little further than the margin
CELL = 114
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
RECT = re.compile(r'RECT \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)')
ROUTING = re.compile(r'^\s*(?:\+ ROUTED|NEW) (\S+)')
USE = re.compile(r'\+ USE (\w+)')


def fail(message):
    raise SystemExit(f'def-fixed: {message}')


def guide_cells(path, margin):
    """Grid cells within the margin of any guide rectangle of a guide file."""
    cells = set()
    count = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 5:
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            for i in range((x1 - margin) // CELL, (x2 + margin) // CELL + 1):
                for j in range((y1 - margin) // CELL, (y2 + margin) // CELL + 1):
                    cells.add((i, j))
            count += 1
        elif len(words) > 1:
            fail(f'unparsed guide line {number}: {line.rstrip()}')
    if not count:
        fail(f'no guide in {path}')
    return cells


def line_boxes(line, number):
    """Boxes (x1, y1, x2, y2) of the points and the patch of one routing line."""
    points = []
    last = None
    for x, y in POINT.findall(RECT.sub('', line)):
        if last is None and '*' in (x, y):
            fail(f'a * without a point before it on line {number}')
        x = last[0] if x == '*' else int(x)
        y = last[1] if y == '*' else int(y)
        last = (x, y)
        points.append(last)
    if not points:
        fail(f'routing line {number} without a point: {line.rstrip()}')
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    boxes = [(min(xs), min(ys), max(xs), max(ys))]
    rect = RECT.search(line)
    if rect:
        x1, y1, x2, y2 = (int(value) for value in rect.groups())
        x, y = points[0]
        boxes.append((x + x1, y + y1, x + x2, y + y2))
    return boxes


def near(boxes, cells):
    for x1, y1, x2, y2 in boxes:
        for i in range(x1 // CELL, x2 // CELL + 1):
            for j in range(y1 // CELL, y2 // CELL + 1):
                if (i, j) in cells:
                    return True
    return False


def body(line):
    """A routing line without its statement keyword and without the entry's end."""
    text = line.strip()
    if text.endswith(';'):
        text = text[:-1].rstrip()
    for keyword in ('+ ROUTED ', 'NEW '):
        if text.startswith(keyword):
            return text[len(keyword):]
    fail(f'not a routing line: {line.rstrip()}')


def entry_lines(bodies, keyword):
    lines = []
    for index, text in enumerate(bodies):
        lead = f'      + {keyword} ' if index == 0 else '      NEW '
        lines.append(lead + text + ('  ;\n' if index == len(bodies) - 1 else '\n'))
    return lines


def main():
    if len(sys.argv) < 7:
        fail('usage: def_fixed.py IN_DEF OUT_DEF NEAR_OUT GUIDE_FILE MARGIN_DBU NET_LIST...')
    source, target, near_out, guides, margin = sys.argv[1:6]
    listed = set()
    for path in sys.argv[6:]:
        listed |= {name for name in open(path).read().split() if name}
    cells = guide_cells(guides, int(margin))
    lines = open(source).readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith('END NETS')), None)
    if start is None or end is None or end < start:
        fail(f'no NETS section in {source}')
    out = []
    near_nets = []
    seen = set()
    moved = kept = 0
    number = start + 1
    while number < end:
        if not lines[number].startswith('    - '):
            fail(f'unparsed line {number + 1}: {lines[number].rstrip()}')
        first = number
        while not lines[number].rstrip().endswith(';'):
            number += 1
            if number >= end:
                fail(f'net entry on line {first + 1} has no end')
        last = number
        number += 1
        entry = lines[first:last + 1]
        name = entry[0].split()[1]
        seen.add(name)
        routing = [i for i, line in enumerate(entry) if ROUTING.match(line)]
        for line in entry:
            words = line.split()
            if words[:1] == ['+'] and words[1:2] in (['FIXED'], ['COVER'], ['NOSHIELD']):
                fail(f'net {name} has a {words[1]} statement')
        if not routing or name in listed:
            out.extend(entry)
            continue
        if not entry[routing[0]].lstrip().startswith('+ ROUTED ') or routing != list(range(routing[0], len(entry))):
            fail(f'net {name}: its routing lines are not one ROUTED statement at the entry\'s end')
        head = entry[:routing[0]]
        bodies = [body(entry[i]) for i in routing]
        out.extend(head)
        if any(near(line_boxes(entry[i], first + i + 1), cells) for i in routing):
            near_nets.append(name)
            out.extend(entry_lines(bodies, 'FIXED'))
            moved += len(bodies)
        else:
            out.extend(entry[routing[0]:])
            kept += len(bodies)
    missing = sorted(listed - seen)
    if missing:
        fail(f'{len(missing)} listed nets not in the NETS section, first {missing[0]}')
    result = lines[:start + 1] + out + lines[end:]
    open(target, 'w').writelines(result)
    open(near_out, 'w').writelines(name + '\n' for name in near_nets)
    print(f'def-fixed: {len(near_nets)} held nets near the guides with {moved} routing lines FIXED, '
          f'{kept} routing lines of other held nets left ROUTED, {len(listed)} nets listed')


if __name__ == '__main__':
    main()
