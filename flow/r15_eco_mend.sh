#!/usr/bin/env bash
set -euo pipefail
pd=${R15_PD:?}
threads=${THREADS:?}
attempts=${ECO_MEND_ATTEMPTS:?}
input=$pd/5_3_eco_route_all.odb
summary=$pd/reports/5_3_eco_route_all.txt
drc=$pd/reports/5_3_eco_route_all_drc.rpt
routed=$pd/5_3_eco_routed.odb
table=$pd/reports/5_3_eco_mend.txt

for file in "$input" "$summary"; do
  [ -f "$file" ] || { echo "eco mend: no input $file"; exit 1; }
done
markers=$(sed -n 's/^router markers *//p' "$summary" | head -1)
[[ "$markers" =~ ^[0-9]+$ ]] || { echo "eco mend: no marker count in $summary"; exit 1; }
rm -f "$routed" "${routed%.odb}_rejected.odb" "$pd"/5_3_eco_mend_*.odb "$table"

if [ "$markers" -eq 0 ]; then
  cp "$input" "$routed"
  echo "route of every net: 0 markers, nothing to mend" | tee "$table"
  exit 0
fi

# the nets that the router's markers name, then those within 3 um of what an attempt leaves
[ -f "$drc" ] || { echo "eco mend: no input $drc"; exit 1; }
grep -o 'net:[^ ]*' "$drc" | sed 's/^net://' | sort -u > "$pd/reports/5_3_eco_mend_1_nets.txt"
[ -s "$pd/reports/5_3_eco_mend_1_nets.txt" ] || { echo "eco mend: $markers markers name no net in $drc"; exit 1; }
echo "route of every net: $markers markers" > "$table"

for attempt in $(seq 1 "$attempts"); do
  stem=$pd/reports/5_3_eco_mend_$attempt
  start=$SECONDS
  result=converged
  ECO_ROUTE_WINDOW=3 ECO_ROUTE_IN=$input ECO_ROUTE_NETS=${stem}_nets.txt ECO_ROUTE_OUT=$routed ECO_ROUTE_REPORT=$stem.txt \
    PD=$pd openroad -exit -no_splash -threads "$threads" -log "$pd/logs/5_3_eco_mend_$attempt.log" flow/r12_eco_route.tcl ||
    result=failed
  [ -f "$stem.txt" ] || { echo "eco mend: attempt $attempt stopped without a report"; exit 1; }
  printf 'attempt %s  %s  markers %s  %s s  %s\n' "$attempt" "$(sed -n 's/^nets routed *//p' "$stem.txt")" \
    "$(sed -n 's/^router markers *//p' "$stem.txt")" $((SECONDS - start)) "$result" >> "$table"
  if [ "$result" = converged ]; then
    cat "$table"
    exit 0
  fi
  input=$pd/5_3_eco_mend_$attempt.odb
  mv "${routed%.odb}_rejected.odb" "$input"
  cp "${stem}_marker_nets.txt" "$pd/reports/5_3_eco_mend_$((attempt + 1))_nets.txt"
done
cat "$table"
echo "eco mend: markers left after $attempts attempts"
exit 1
