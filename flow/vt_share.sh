#!/usr/bin/env bash
# vt_share.sh NETLIST: standard cells by threshold flavour; fails when SLVT exceeds the limit
set -euo pipefail
netlist=$1
limit=${SLVT_LIMIT_PCT:-28}
[ -s "$netlist" ] || { echo "vt_share.sh: no netlist $netlist" >&2; exit 1; }
awk -v limit="$limit" '
  $1 ~ /_ASAP7_75t_(L|R|SL)$/ {
    flavour = $1; sub(/.*_ASAP7_75t_/, "", flavour); count[flavour]++; total++
    if ($1 !~ /^(TAPCELL|FILLER|DECAP)/) logic++
  }
  $1 ~ /^fake(ram|regfile)/ { macros++ }
  END {
    if (total == 0) { print "no standard cells found"; exit 1 }
    printf "standard cells %d, macros %d\n", total, macros
    split("L R SL", order, " ")
    for (i = 1; i <= 3; i++) printf "%-4s %7d  %5.1f%%\n", order[i] "VT", count[order[i]], 100 * count[order[i]] / total
    share = 100 * count["SL"] / total
    if (share > limit) { printf "SLVT share %.1f%% exceeds %s%%\n", share, limit; exit 1 }
  }' "$netlist"
