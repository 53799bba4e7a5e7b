"""Probe: the detailed router's violations by type, layer and place

Reads a detailed-route report (5_route_drc.rpt or one of its -N.rpt steps) and
prints the count by violation type, by layer, by x in bins of STEP um (20 by
default) and by y in 10 um bins. Used for runs/flow_top_eighth.rst. Not part of
the flow.
    python3 scripts/probes/drc_bins.py REPORT [STEP]
"""
import collections
import re
import sys

report = sys.argv[1]
step = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
types = collections.Counter()
layers = collections.Counter()
xs = collections.Counter()
ys = collections.Counter()
kind = None
with open(report) as lines:
    for line in lines:
        match = re.match(r'\s*violation type:\s*(.*)', line)
        if match:
            kind = match.group(1).strip()
            continue
        match = re.search(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)', line)
        if match:
            if kind is None:
                sys.exit(f'box before any violation type in {report}')
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            types[kind] += 1
            layers[match.group(5)] += 1
            xs[int(x // step) * step] += 1
            ys[int(y // 10) * 10] += 1
print('total', sum(types.values()))
print('types', types.most_common(10))
print('layers', layers.most_common())
print('x bins', sorted(xs.items()))
print('y bins', sorted(ys.items()))
