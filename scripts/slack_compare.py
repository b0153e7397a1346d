#!/usr/bin/env python3
"""usage: slack_compare.py BEFORE AFTER REPORT

BEFORE and AFTER are endpoint_slack.tcl listings of the same endpoints. The report gives the worst
twenty of each check before and after, and every endpoint under 100 ps whose slack fell by more than 1 ps.
"""

import sys


def read(path):
    slacks = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"slack_compare.py: unparsed line in {path}: {line.rstrip()}")
            slacks[(words[0], words[1], words[2])] = float(words[3])
    if not slacks:
        raise SystemExit(f"slack_compare.py: {path} lists no endpoint")
    return slacks


before, after = read(sys.argv[1]), read(sys.argv[2])
missing = sorted(set(before) - set(after))
if missing:
    raise SystemExit(f"slack_compare.py: {len(missing)} endpoints missing after, first {missing[0]}")
lines = []
for check in ("max", "min"):
    keys = sorted((key for key in before if key[0] == check), key=lambda key: before[key])
    worse = [key for key in keys if after[key] < before[key] - 1.0]
    change = [after[key] - before[key] for key in keys]
    lines.append(f"{'setup' if check == 'max' else 'hold'} at {keys[0][1].upper()}: {len(keys)} endpoints, "
                 f"change {min(change):+.1f} to {max(change):+.1f} ps, {len(worse)} worse by more than 1 ps")
    lines.append(f"  {'endpoint':60s} {'before':>8s} {'after':>8s}")
    for key in keys[:20] + [key for key in worse if key not in keys[:20] and before[key] < 100.0]:
        lines.append(f"  {key[2]:60s} {before[key]:8.1f} {after[key]:8.1f}")
with open(sys.argv[3], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
