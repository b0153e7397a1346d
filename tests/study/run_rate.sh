#!/usr/bin/env bash
set -euo pipefail

bench=$1
out=$2
delays="16 32 48 50 52 53 54 55 56 57 61 65 73"

rm -f "$out/rate.txt" "$out"/delay_*.log "$out/random.log"
table=$out/rate.txt.partial
printf '%-8s %7s %5s %6s %8s\n' delay mean max rate cycles > "$table"

run() {
  local name=$1
  shift
  local log=$out/$name.log
  if ! "$bench" "$@" > "$log" 2>&1; then
    tail -5 "$log"
    rm -f "$table"
    echo "rate study: run $name failed, see $log"
    exit 1
  fi
  local result
  if ! result=$(grep '^result ' "$log"); then
    rm -f "$table"
    echo "rate study: run $name gave no result, see $log"
    exit 1
  fi
  read -r _ low high mean longest rate cycles <<< "$result"
  local label=$low
  if [ "$low" != "$high" ]; then
    label=$low-$high
  fi
  printf '%-8s %7s %5s %6s %8s\n' "$label" "$mean" "$longest" "$rate" "$cycles" >> "$table"
}

for delay in $delays; do
  run delay_$delay +delay_min=$delay +delay_max=$delay
done

# a backend that draws its delay and queues completions on the one port
run random +delay_min=16 +delay_max=48 +seed=1

# the table appears only once every run has passed
mv "$table" "$out/rate.txt"
cat "$out/rate.txt"
