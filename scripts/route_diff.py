#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

HEADER_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
    "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
}
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES",
    "SLOTS", "FILLS", "SCANCHAINS", "GROUPS", "PINPROPERTIES",
}
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "NETS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_OPTIONS = {
    "ROUTED", "FIXED", "COVER", "SHIELD", "POLYGON", "RECT", "VIA", "VOLTAGE", "SOURCE",
    "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
}
QUOTED_WORDS = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
NUMBER = re.compile(r"-?\d+(\.\d*)?$")


class DefError(Exception):
    pass


def split_words(line):
    words = QUOTED_WORDS.findall(line) if '"' in line else line.split()
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def read_statements(path):
    pending = []
    start = 0
    try:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                words = split_words(line)
                while words:
                    if not pending:
                        start = number
                        # section ends and this one header carry no semicolon
                        if words[0] == "END":
                            if len(words) < 2:
                                raise DefError(f"{path}:{number}: END without a name")
                            yield number, words[:2]
                            words = words[2:]
                            continue
                        if words[0] == "PROPERTYDEFINITIONS":
                            yield number, words[:1]
                            words = words[1:]
                            continue
                    if ";" in words:
                        cut = words.index(";")
                        pending.extend(words[:cut])
                        yield start, pending
                        pending = []
                        words = words[cut + 1:]
                    else:
                        pending.extend(words)
                        words = []
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    except UnicodeDecodeError as error:
        raise DefError(f"{path}: not a text file ({error.reason} at byte {error.start})")
    if pending:
        raise DefError(f"{path}:{start}: statement not ended by a semicolon before the end of the file")


def point(words, index, previous):
    if words[index] != "(":
        raise ValueError(f"expected a point, found {words[index]!r}")
    x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
    y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
    if words[index + 3] == ")":
        return (x, y, -1), index + 4
    if words[index + 4] != ")":
        raise ValueError(f"point not closed at {words[index + 4]!r}")
    return (x, y, int(words[index + 3])), index + 5


def wiring(words, index, status, net_rule, segments):
    # wires are cut into two-point pieces with sorted ends. a missing end extension is kept
    # as -1, since its value is half the wire's width, which only the LEF gives.
    while True:
        layer = words[index]
        index += 1
        rule = net_rule
        style = ""
        if words[index] == "TAPER":
            rule = ""
            index += 1
        elif words[index] == "TAPERRULE":
            rule = words[index + 1]
            index += 2
        if words[index] == "STYLE":
            style = words[index + 1]
            index += 2
        if words[index] == "(" and ("*" in (words[index + 1], words[index + 2])):
            raise ValueError("first point of a wire uses *")
        current, index = point(words, index, None)
        mask = ""
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "MASK":
                mask = words[index + 1]
                index += 2
                continue
            if word == "(":
                following, index = point(words, index, current)
                ends = sorted((current, following))
                segments.add(("wire", status, layer, rule, style, mask, ends[0], ends[1]))
                current = following
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError("bad RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = current[0], current[1]
                segments.add(("rect", status, layer, mask, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif word == "VIRTUAL":
                following, index = point(words, index + 1, current)
                ends = sorted((current[:2], following[:2]))
                segments.add(("virtual", status, layer, ends[0], ends[1]))
                current = following
            elif word in (")", "*") or NUMBER.match(word):
                raise ValueError(f"unexpected {word!r} in wiring")
            else:
                orientation = ""
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    orientation = words[index]
                    index += 1
                # a via's shapes follow from its name, so the statement's layer and TAPER are
                # left out. the router writes TAPER on some vias of a clock net that it routes
                # again with the same shapes.
                segments.add(("via", status, word, current[0], current[1], orientation, mask))
                # the layer after a via is not known without the LEF, so it is named by the via
                layer = f"{layer}>{word}"
            mask = ""
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def merge_wires(segments):
    # collinear pieces of one layer and rule that touch or overlap become one run. the end
    # extensions inside a run are covered by the run itself, so only those at its ends are kept.
    lines = {}
    merged = set()
    for segment in segments:
        if segment[0] != "wire":
            merged.add(segment)
            continue
        first, last = segment[6], segment[7]
        if first[1] == last[1]:
            axis = 0
        elif first[0] == last[0]:
            axis = 1
        else:
            merged.add(("diagonal",) + segment[1:])
            continue
        key = segment[1:6] + (axis, first[1 - axis])
        lines.setdefault(key, []).append((first[axis], first[2], last[axis], last[2]))
    for key, pieces in lines.items():
        runs = []
        for low, low_extension, high, high_extension in sorted(pieces):
            if runs and low <= runs[-1][2]:
                run = runs[-1]
                if low == run[0]:
                    run[1].add(low_extension)
                if high > run[2]:
                    run[2], run[3] = high, {high_extension}
                elif high == run[2]:
                    run[3].add(high_extension)
            else:
                runs.append([low, {low_extension}, high, {high_extension}])
        for low, low_extensions, high, high_extensions in runs:
            merged.add(("wire",) + key + (low, tuple(sorted(low_extensions)), high, tuple(sorted(high_extensions))))
    return merged


def digest(items):
    return hashlib.sha256(repr(sorted(items)).encode()).hexdigest()


EMPTY_WIRING = digest(set())


class Design:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}

    def add_component(self, words):
        name, master = words[1], words[2]
        place = ("UNPLACED",)
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError("bad component location")
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
        self.components[name] = (master,) + place

    def add_pin(self, words):
        self.pins[words[1]] = tuple(words[2:])

    def add_net(self, words):
        name = words[1]
        if name == "MUSTJOIN":
            raise ValueError("MUSTJOIN nets are not read")
        connections = set()
        index = 2
        while index < len(words) and words[index] == "(":
            end = index + 3
            if words[end] == "+" and words[end + 1] == "SYNTHESIZED":
                end += 2
            if words[end] != ")":
                raise ValueError(f"bad connection at {words[index + 1]!r}")
            connections.add((words[index + 1], words[index + 2]))
            index = end + 1
        use = "SIGNAL"
        rule = ""
        blocks = []
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"unexpected {words[index]!r}")
            keyword = words[index + 1]
            index += 2
            if keyword in ROUTING_STATUSES:
                blocks.append((keyword, index))
            elif keyword in ("SUBNET", "VPIN"):
                raise ValueError(f"{keyword} is not read")
            elif keyword == "USE":
                use = words[index]
            elif keyword == "NONDEFAULTRULE":
                rule = words[index]
            while index < len(words) and words[index] != "+":
                index += 1
        segments = set()
        for status, start in blocks:
            wiring(words, start, status, rule, segments)
        if name in self.nets:
            raise ValueError(f"net {name} given twice")
        self.nets[name] = (use, frozenset(connections), digest(merge_wires(segments)) if segments else EMPTY_WIRING)

    def add_special_net(self, words):
        # pieces are compared as written, in any order
        pieces = set()
        cuts = [index for index in range(2, len(words) - 1)
                if words[index] == "+" and words[index + 1] in SPECIAL_OPTIONS] + [len(words)]
        connections = " ".join(words[2:cuts[0]]).replace(")", ")\n").splitlines()
        pieces.add(("connections",) + tuple(sorted(part.strip() for part in connections)))
        for start, end in zip(cuts, cuts[1:]):
            keyword = words[start + 1]
            body = words[start + 2:end]
            if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                pieces.add((keyword,) + tuple(body))
                continue
            if keyword == "SHIELD":
                keyword = f"SHIELD {body.pop(0)}"
            piece = []
            for word in body + ["NEW"]:
                if word == "NEW":
                    pieces.add((keyword,) + tuple(piece))
                    piece = []
                else:
                    piece.append(word)
        self.special_nets[words[1]] = digest(pieces)


def read_def(path):
    design = Design(path)
    handlers = {
        "COMPONENTS": design.add_component,
        "PINS": design.add_pin,
        "NETS": design.add_net,
        "SPECIALNETS": design.add_special_net,
    }
    statements = read_statements(path)
    seen = set()
    ended = False
    for number, words in statements:
        keyword = words[0]
        if not seen and keyword not in ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
            raise DefError(f"{path}:{number}: not a DEF, begins with {keyword!r}")
        seen.add(keyword)
        if keyword == "END":
            if words[1] != "DESIGN":
                raise DefError(f"{path}:{number}: END {words[1]} outside its section")
            ended = True
            break
        if keyword in HEADER_STATEMENTS:
            continue
        if keyword not in handlers and keyword not in SKIPPED_SECTIONS:
            raise DefError(f"{path}:{number}: unknown statement {keyword!r}")
        expected = None
        if keyword != "PROPERTYDEFINITIONS":
            if len(words) != 2 or not words[1].isdigit():
                raise DefError(f"{path}:{number}: bad {keyword} count")
            expected = int(words[1])
        handler = handlers.get(keyword)
        count = 0
        closed = False
        for number, words in statements:
            if words[0] == "END":
                if words[1] != keyword:
                    raise DefError(f"{path}:{number}: END {words[1]} inside {keyword}")
                closed = True
                break
            count += 1
            if handler is None:
                continue
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"{path}:{number}: unparsed line in {keyword}: {' '.join(words[:6])}")
            try:
                handler(words)
            except (ValueError, IndexError) as error:
                raise DefError(f"{path}:{number}: unparsed {keyword} statement {words[1]}: {error or 'ends early'}")
        if not closed:
            raise DefError(f"{path}: ends inside {keyword}")
        if expected is not None and count != expected:
            raise DefError(f"{path}:{number}: {keyword} declares {expected} statements, holds {count}")
    if not ended:
        raise DefError(f"{path}: ends before END DESIGN")
    for number, words in statements:
        raise DefError(f"{path}:{number}: text after END DESIGN")
    for section in ("DESIGN",) + REQUIRED_SECTIONS:
        if section not in seen:
            raise DefError(f"{path}: no {section} section")
    return design


def compare(before, after):
    classes = {"clock": [], "changed": [], "unchanged": []}
    rerouted = {"clock": [], "changed": [], "unchanged": []}
    for name in sorted(before.nets.keys() | after.nets.keys()):
        old = before.nets.get(name)
        new = after.nets.get(name)
        if "CLOCK" in (old and old[0], new and new[0]):
            group = "clock"
        elif old is None or new is None or old[1] != new[1]:
            group = "changed"
        else:
            group = "unchanged"
            for component, pin in old[1]:
                if component == "PIN":
                    moved = before.pins.get(pin) != after.pins.get(pin)
                else:
                    moved = before.components.get(component) != after.components.get(component)
                if moved:
                    group = "changed"
                    break
        classes[group].append(name)
        if (old[2] if old else EMPTY_WIRING) != (new[2] if new else EMPTY_WIRING):
            rerouted[group].append(name)
    special = sorted(before.special_nets.keys() | after.special_nets.keys())
    special_changed = [name for name in special if before.special_nets.get(name) != after.special_nets.get(name)]
    return classes, rerouted, special, special_changed


def main():
    parser = argparse.ArgumentParser(description="Counts the nets whose routing differs between two DEFs of one block.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--max-clock", type=int, default=0, metavar="N",
                        help="rerouted clock nets allowed (default 0)")
    parser.add_argument("--allow-clock", nargs="+", action="extend", default=[], metavar="NAME",
                        help="clock nets that may be rerouted, not counted against --max-clock")
    parser.add_argument("--max-unchanged", type=int, metavar="N",
                        help="rerouted signal nets that the ECO did not change allowed (default no bound)")
    parser.add_argument("--sample", type=int, default=20, metavar="N",
                        help="unchanged signal nets rerouted to list (default 20)")
    arguments = parser.parse_args()

    try:
        before = read_def(arguments.before)
        after = read_def(arguments.after)
    except DefError as error:
        print(f"FAIL route-diff: read error: {error}")
        return 2

    classes, rerouted, special, special_changed = compare(before, after)
    clocks = set(classes["clock"])
    unknown = sorted(set(arguments.allow_clock) - clocks)
    allowed = [name for name in rerouted["clock"] if name in arguments.allow_clock]
    counted = [name for name in rerouted["clock"] if name not in arguments.allow_clock]

    print(f"route-diff: {arguments.before} -> {arguments.after}")
    print()
    print(f"{'class':<34} {'nets':>7} {'rerouted':>9}")
    rows = (
        ("clock", classes["clock"], rerouted["clock"]),
        ("  allowed to change", [name for name in arguments.allow_clock if name in clocks], allowed),
        ("signal, changed by the ECO", classes["changed"], rerouted["changed"]),
        ("signal, unchanged", classes["unchanged"], rerouted["unchanged"]),
        ("special (not bounded)", special, special_changed),
    )
    for label, members, changed in rows:
        print(f"{label:<34} {len(members):>7} {len(changed):>9}")

    print()
    print(f"clock nets rerouted ({len(counted)}):")
    for name in counted:
        print(f"  {name}")
    if allowed:
        print(f"allowed clock nets rerouted ({len(allowed)}):")
        for name in allowed:
            print(f"  {name}")
    sample = rerouted["unchanged"][:arguments.sample]
    print(f"unchanged signal nets rerouted ({len(sample)} of {len(rerouted['unchanged'])}):")
    for name in sample:
        print(f"  {name}")
    if special_changed:
        print(f"special nets changed: {' '.join(special_changed)}")
    print()

    failures = []
    if unknown:
        failures.append(f"not clock nets in either DEF: {' '.join(unknown)}")
    if len(counted) > arguments.max_clock:
        failures.append(f"{len(counted)} clock nets rerouted, over the bound of {arguments.max_clock}")
    if arguments.max_unchanged is not None and len(rerouted["unchanged"]) > arguments.max_unchanged:
        failures.append(f"{len(rerouted['unchanged'])} unchanged signal nets rerouted, over the bound of {arguments.max_unchanged}")
    if failures:
        print(f"FAIL route-diff: {'; '.join(failures)}")
        return 1
    bound = "no bound" if arguments.max_unchanged is None else f"bound {arguments.max_unchanged}"
    print(f"PASS route-diff: {len(counted)} clock nets rerouted (bound {arguments.max_clock}), "
          f"{len(rerouted['unchanged'])} unchanged signal nets rerouted ({bound})")
    return 0


sys.exit(main())
