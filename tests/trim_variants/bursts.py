#!/usr/bin/env python3
"""Read the trace of a trim-rule variant (variants.py NAME+trace).

usage: bursts.py LOG [FIRST LAST]

Counts, between trace cycles FIRST and LAST (default 3000 and 15000), the
spells in which egress had no packet, the packets of more than one cell that
the top took whole or trimmed, the longest gaps between two of them, the
count in each 240 cycles, and the largest queue levels.
"""

import re
import sys

if len(sys.argv) not in (2, 4):
    sys.exit(__doc__)
first, last = (int(sys.argv[2]), int(sys.argv[3])) if len(sys.argv) == 4 else (3000, 15000)
push = re.compile(r"TRACE (\d+) push slice (\d) +(high|low) +(single|trimmed|whole) cells (\d+) backlog (\d+) queues (\d+) (\d+)$")
idle = re.compile(r"TRACE (\d+) idle (\d+) cycles$")
pushes, idles, other = [], [], 0
for line in open(sys.argv[1]):
    line = line.strip()
    if not line.startswith("TRACE"):
        continue
    if m := push.match(line):
        pushes.append((int(m[1]), m[4], int(m[5]), int(m[7]), int(m[8])))
    elif m := idle.match(line):
        idles.append((int(m[1]), int(m[2])))
    else:
        sys.exit(f"bursts: line not read: {line}")
if not pushes:
    sys.exit("bursts: no push in the trace")
spells = [(c, n) for c, n in idles if first <= c <= last]
longs = [p for p in pushes if p[1] == "trimmed" or (p[1] == "whole" and p[2] > 1)]
inside = [p for p in longs if first <= p[0] < last]
gaps = sorted(((b[0] - a[0], a[0]) for a, b in zip(longs, longs[1:]) if first <= b[0] <= last), reverse=True)
bins = [0] * ((last - first) // 240)
for p in inside:
    if (p[0] - first) // 240 < len(bins):
        bins[(p[0] - first) // 240] += 1
print(f"idle spells {len(spells)}, {sum(n for _, n in spells)} cycles, longest {sorted((n for _, n in spells), reverse=True)[:6]}")
print(f"packets of more than one cell: {sum(p[1] == 'whole' for p in inside)} whole, {sum(p[1] == 'trimmed' for p in inside)} trimmed")
print(f"longest gaps between them: {[g for g, _ in gaps[:6]]} cycles")
print(f"per 240 cycles: {bins}, mean {sum(bins) / len(bins):.2f}")
inwin = [p for p in pushes if first <= p[0] <= last]
print(f"queue levels at most: high {max(p[3] for p in inwin)}, low {max(p[4] for p in inwin)}")
