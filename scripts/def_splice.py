"""Splice routed nets' wiring into a DEF.

The functional ECO routes its changed nets in a scratch session in which every other
net is special (flow/eco_route.tcl). This script takes the stage's DEF, in which those
nets have no wiring, and replaces each listed net's entry of the NETS section with the
scratch session's entry for it. Every other line of the stage's DEF is kept as it is.
Via definitions that the routed nets use and the stage's DEF lacks are added to its
VIAS section. The script stops if a listed net is missing from either DEF, if the
scratch entry joins other pins than the stage's, or if a listed net is left unrouted.

Nets of an optional second list kept their wiring in the stage's DEF and were routed
again in the scratch session (unchanged nets freed after markers against the routed
ones); their entries are replaced too.

usage: def_splice.py STAGE_DEF ROUTED_DEF NET_LIST OUT_DEF [FREED_LIST]
"""
import re
import sys


def sections(lines):
    """Index of the first and last line of each top-level section."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r'^(VIAS|NETS|SPECIALNETS) \d+ ;', line)
        if match:
            start = number
            name = match.group(1)
        elif re.match(r'^END (VIAS|NETS|SPECIALNETS)$', line.rstrip()):
            found[line.split()[1]] = (start, number)
    return found


def entries(lines, first, last):
    """Net entries of a NETS section: name -> (first line, last line)."""
    result = {}
    number = first + 1
    while number < last:
        line = lines[number]
        if not line.lstrip().startswith('- '):
            raise SystemExit(f'def_splice: unparsed line {number + 1}: {line.rstrip()}')
        name = line.split()[1]
        end = number
        while not lines[end].rstrip().endswith(';'):
            end += 1
        result[name] = (number, end)
        number = end + 1
    return result


def connections(text):
    head = text.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def vias(lines, first, last):
    result = {}
    number = first + 1
    while number < last:
        end = number
        while not lines[end].rstrip().endswith(';'):
            end += 1
        result[lines[number].split()[1]] = lines[number:end + 1]
        number = end + 1
    return result


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    stage_path, routed_path, list_path, out_path = sys.argv[1:5]
    stage = open(stage_path).read().split('\n')
    routed = open(routed_path).read().split('\n')
    names = [name for name in open(list_path).read().split() if name]
    freed = set()
    if len(sys.argv) == 6:
        freed = {name for name in open(sys.argv[5]).read().split() if name}
        if freed & set(names):
            raise SystemExit('def_splice: a freed net is also a changed net')

    stage_sections = sections(stage)
    routed_sections = sections(routed)
    for name in ('NETS', 'VIAS'):
        if name not in stage_sections or name not in routed_sections:
            raise SystemExit(f'def_splice: no {name} section in both DEFs')
    stage_nets = entries(stage, *stage_sections['NETS'])
    routed_nets = entries(routed, *routed_sections['NETS'])

    replacement = {}
    for name in names + sorted(freed):
        if name not in stage_nets or name not in routed_nets:
            raise SystemExit(f'def_splice: net {name} is missing from a DEF')
        first, last = stage_nets[name]
        old = '\n'.join(stage[first:last + 1])
        first, last = routed_nets[name]
        new = routed[first:last + 1]
        if connections(old) != connections('\n'.join(new)):
            raise SystemExit(f'def_splice: net {name} joins other pins in the routed DEF')
        if '+ ROUTED' in old and name not in freed:
            raise SystemExit(f'def_splice: net {name} is routed in the stage DEF')
        if len(connections(old)) > 1 and '+ ROUTED' not in '\n'.join(new):
            raise SystemExit(f'def_splice: net {name} is not routed in the routed DEF')
        replacement[stage_nets[name][0]] = (stage_nets[name][1], new)

    stage_vias = vias(stage, *stage_sections['VIAS'])
    routed_vias = vias(routed, *routed_sections['VIAS'])
    used = set()
    for lines in replacement.values():
        for line in lines[1]:
            used.update(re.findall(r'\)\s+(\S+)\s*$', line))
            used.update(re.findall(r'\)\s+(\S+)\s+;', line))
    added = []
    for via in sorted(used):
        if via in routed_vias and via not in stage_vias:
            added.extend(routed_vias[via])
        elif via in stage_vias and via in routed_vias and stage_vias[via] != routed_vias[via]:
            raise SystemExit(f'def_splice: via {via} differs between the DEFs')

    out = []
    number = 0
    via_first, via_last = stage_sections['VIAS']
    while number < len(stage):
        if number == via_first and added:
            count = len(stage_vias) + sum(1 for line in added if line.lstrip().startswith('- '))
            out.append(f'VIAS {count} ;')
        elif number == via_last and added:
            out.extend(added)
            out.append(stage[number])
        elif number in replacement:
            last, new = replacement[number]
            out.extend(new)
            number = last
        else:
            out.append(stage[number])
        number += 1
    open(out_path, 'w').write('\n'.join(out))
    print(f'def_splice: {len(replacement)} nets spliced ({len(freed)} of them freed), {sum(1 for line in added if line.lstrip().startswith("- "))} via definitions added')


if __name__ == '__main__':
    main()
