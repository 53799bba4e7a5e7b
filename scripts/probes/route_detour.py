#!/usr/bin/env python3
"""Probe: routed length against half-perimeter wire length, by net length class.

Reads a routed DEF (its NETS section) and the HPWL file that
scripts/probes/route_detour.tcl writes for the same database, and prints, for
nets under 10 um, 10 to 30 um, 30 to 100 um and from 100 um of HPWL, the sum of
HPWL, the sum of routed length and their ratio, then the routed length by
layer and the nets that route furthest beyond their HPWL. A net of the HPWL file
that the DEF does not route stops the probe. Used for runs/flow_top_fourth.rst.
Not part of the flow.

    python3 scripts/probes/route_detour.py DEF HPWL_FILE
"""
import collections
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
PATH = re.compile(r'(?:ROUTED|NEW|FIXED)\s+(\S+)')


def routed_lengths(def_path):
    dbu = None
    in_nets = False
    net = None
    lengths = collections.Counter()
    by_layer = collections.Counter()
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            elif line.startswith('NETS '):
                in_nets = True
                continue
            elif line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
            path = PATH.search(text)
            if not path:
                continue
            layer = path.group(1)
            previous = None
            for x, y in POINT.findall(text[path.end():]):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == '*' else float(x),
                         previous[1] if y == '*' else float(y))
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[net] += step
                by_layer[layer] += step
                previous = point
    if dbu is None:
        sys.exit('no UNITS DISTANCE MICRONS line in the DEF')
    return ({name: value / dbu for name, value in lengths.items()},
            {name: value / dbu for name, value in by_layer.items()})


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    routed, by_layer = routed_lengths(sys.argv[1])
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    ratios = []
    missing = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            name, hpwl, _pins = line.rsplit(None, 2)
            name = name.replace('\\', '')
            hpwl = float(hpwl)
            if name not in routed:
                missing.append(name)
                continue
            length = routed[name]
            key = ('under 10' if hpwl < 10 else '10 to 30' if hpwl < 30
                   else '30 to 100' if hpwl < 100 else '100 and more')
            classes[key][0] += 1
            classes[key][1] += hpwl
            classes[key][2] += length
            if hpwl >= 50:
                ratios.append((length / hpwl, name, hpwl, length))
    if missing:
        sys.exit(f'{len(missing)} nets of the HPWL file are not routed in the DEF, first {missing[0]}')
    print(f'{"HPWL class (um)":16s} {"nets":>7s} {"HPWL (um)":>10s} {"routed (um)":>12s} {"ratio":>6s}')
    for key in ('under 10', '10 to 30', '30 to 100', '100 and more'):
        count, hpwl, length = classes[key]
        print(f'{key:16s} {count:7d} {hpwl:10.0f} {length:12.0f} {length / max(hpwl, 1e-9):6.2f}')
    print('routed length by layer (um): ' + ', '.join(
        f'{layer} {value:.0f}' for layer, value in sorted(by_layer.items())))
    print('nets of 50 um HPWL or more that route furthest beyond it:')
    for ratio, name, hpwl, length in sorted(ratios, reverse=True)[:10]:
        print(f'  {name:40s} HPWL {hpwl:7.1f} um  routed {length:7.1f} um  ratio {ratio:.2f}')


if __name__ == '__main__':
    main()
