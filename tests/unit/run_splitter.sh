#!/usr/bin/env bash
# builds and runs the resolver and splitter testbench for each SLOTS value given (default 8 16 24) under build/split
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
slots_list=${*:-8 16 24}

for slots in $slots_list; do
  build=$root/build/split/test$slots
  mkdir -p "$build"
  sed "s/parameter int SLOTS = [0-9]*;/parameter int SLOTS = $slots;/" "$root/rtl/srr_pkg.sv" > "$build/srr_pkg.sv"
  if ! grep -q "SLOTS = $slots;" "$build/srr_pkg.sv"; then
    echo "SLOTS $slots: package not rewritten"
    exit 1
  fi
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir "$build/obj" --top-module splitter_tb \
    "$build/srr_pkg.sv" "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$root/rtl/srr_clock_gate.sv" \
    "$root/rtl/srr_resolver.sv" "$root/rtl/srr_splitter.sv" "$root/tests/unit/splitter_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "SLOTS $slots: build failed"
    exit 1
  }
  "$build/obj/Vsplitter_tb" > "$build/run.log" 2>&1 || true
  grep -v "^ERROR cycle" "$build/run.log" | grep -v "^- " | head -20
  if ! tail -5 "$build/run.log" | grep -q "^PASS$"; then
    echo "SLOTS $slots: failed"
    exit 1
  fi
done
echo "splitter testbench passed for SLOTS $slots_list"
