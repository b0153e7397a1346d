#!/usr/bin/env bash
# builds and runs the unit testbenches under build/test, stops at the first failure
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/test
models=$root/model
units=${*:-bist regfile tap}

for file in "$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "$models/fakeregfile_64x64.v" \
            "$root/rtl/srr_clock_gate.sv" "$root/rtl/srr_sync.sv" "$root/rtl/srr_reset_sync.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

memories=("$root/rtl/srr_sram_256x128.sv" "$root/rtl/srr_sram_256x32.sv" "$root/rtl/srr_regfile_64x64.sv")

simulate() {
  local name=$1
  shift
  local log=$build/$name/run.log
  mkdir -p "$build/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -Mdir "$build/$name/obj" --prefix Vtb "$@" > "$build/$name/build.log" 2>&1 || {
    tail -20 "$build/$name/build.log"
    echo "$name: build failed"
    exit 1
  }
}

run() {
  local name=$1
  shift
  "$build/$name/obj/Vtb" "$@" | tee "$build/$name/run.log"
  if ! grep -q '^1 passed, 0 failed$' "$build/$name/run.log"; then
    echo "$name: failed"
    exit 1
  fi
  runs=$((runs + 1))
}

# bist on good memories, then with a stuck-at-1 cell in one macro at a time
bist() {
  simulate bist "$root/rtl/srr_pkg.sv" "$root/rtl/srr_bist.sv" "${memories[@]}" "$root/rtl/srr_clock_gate.sv" "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" \
    "$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "$models/fakeregfile_64x64.v" \
    "$root/tests/unit/srr_bist_tb.sv" --top-module srr_bist_tb
  run bist

  local faulty=$build/bist_fault/model
  mkdir -p "$faulty"
  for model in fakeram_256x128 fakeram7_256x32 fakeregfile_64x64; do
    sed -e "s/\bmodule\s\+$model\b/module ${model}_core/" "$models/$model.v" > "$faulty/$model.v"
  done
  simulate bist_fault "$root/rtl/srr_pkg.sv" "$root/rtl/srr_bist.sv" "${memories[@]}" "$root/rtl/srr_clock_gate.sv" "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" \
    "$faulty"/*.v "$root/tests/unit/fault_target.sv" "$root/tests/unit/fault_shim.sv" \
    "$root/tests/unit/srr_bist_tb.sv" --top-module srr_bist_tb
  run bist_fault +fault=srr_bist_tb.g_extent[1].u_extent.u_macro +expect_fail=020
  run bist_fault +fault=srr_bist_tb.u_tag.u_macro +expect_fail=100
  run bist_fault +fault=srr_bist_tb.u_context.u_macro +expect_fail=200

  # the same fault must fail a run that expects every macro to pass
  if "$build/bist_fault/obj/Vtb" +fault=srr_bist_tb.g_bitmap[2].u_bitmap.u_macro > "$build/bist_fault/negative.log"; then
    :
  fi
  if grep -q '^1 passed, 0 failed$' "$build/bist_fault/negative.log"; then
    echo "bist: a stuck cell went undetected"
    exit 1
  fi
  echo "bist: stuck cell in bitmap 2 detected"
}

# apb accesses at nominal clocks and at random clock ratios
regfile() {
  simulate regfile "$root/rtl/srr_pkg.sv" "$root/rtl/srr_regfile.sv" "$root/rtl/srr_clock_gate.sv" "$root/tests/unit/ICGx1_ASAP7_75t_R.sv" "$root/rtl/srr_sync.sv" \
    "$root/rtl/srr_reset_sync.sv" "$root/tests/unit/srr_regfile_tb.sv" --top-module srr_regfile_tb
  run regfile +nominal
  for seed in $(seq 1 20); do
    run regfile +seed="$seed"
  done
}

# idcode, bypass, bist scans and the start crossing under trst
tap() {
  simulate tap "$root/rtl/srr_pkg.sv" "$root/rtl/srr_tap.sv" "$root/rtl/srr_sync.sv" \
    "$root/tests/unit/srr_tap_tb.sv" --top-module srr_tap_tb
  run tap
}

runs=0
for unit in $units; do
  "$unit"
done
echo "unit testbenches ($units): $runs passed, 0 failed"
