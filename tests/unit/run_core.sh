#!/usr/bin/env bash
# builds and runs the intake, scoreboard and top-level smoke testbenches under build/core/test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/core/test
models=("$root/model/fakeram_256x128.v" "$root/model/fakeram7_256x32.v" "$root/model/fakeregfile_64x64.v")
cells=$root/tests/unit/ICGx1_ASAP7_75t_R.sv
units=${*:-intake scoreboard top}
runs=0

simulate() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --x-assign unique --x-initial unique \
    -Mdir "$build/$name/obj" --prefix Vtb "$@" > "$build/$name/build.log" 2>&1 || {
    tail -20 "$build/$name/build.log"
    echo "$name: build failed"
    exit 1
  }
}

run() {
  local name=$1
  shift
  "$build/$name/obj/Vtb" +verilator+seed+"${seed:-1}" +verilator+rand+reset+"${fill:-2}" "$@" | tee "$build/$name/run.log"
  if ! grep -q '^1 passed, 0 failed$' "$build/$name/run.log"; then
    echo "$name: failed"
    exit 1
  fi
  runs=$((runs + 1))
}

intake() {
  simulate intake "$root/rtl/srr_pkg.sv" "$cells" "$root/rtl/srr_clock_gate.sv" "$root/rtl/srr_intake.sv" "${models[@]}" \
    "$root/tests/unit/srr_intake_tb.sv" --top-module srr_intake_tb
  for seed in 1 2 3 4 5; do
    run intake +seed="$seed"
  done
}

scoreboard() {
  simulate scoreboard "$root/rtl/srr_pkg.sv" "$cells" "$root/rtl/srr_clock_gate.sv" "$root/rtl/srr_scoreboard.sv" \
    "$root/rtl/srr_regfile_64x64.sv" "${models[@]}" "$root/tests/unit/srr_scoreboard_tb.sv" --top-module srr_scoreboard_tb
  for seed in 1 2 3 4 5; do
    run scoreboard +seed="$seed"
  done
}

top() {
  simulate top $(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))") \
    "$cells" "${models[@]}" "$root/tests/unit/skien_srr_smoke_tb.sv" --top-module skien_srr_smoke_tb
  # the splitter's invariants are checked from the first edge, before rst_n reaches it, so flops start at zero here
  fill=0 run top
}

for unit in $units; do
  "$unit"
done
echo "core unit testbenches ($units): $runs passed, 0 failed"
