#!/bin/bash
# builds the transmit-side unit testbench and runs its cases
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/transmit}
mkdir -p "$work"

sources=(
  "$root/tests/units/transmit_tb.sv"
  "$root/rtl/row_fetch.sv"
  "$root/rtl/row_staging.sv"
  "$root/rtl/link_tx.sv"
  "$root/rtl/sram_256x128.sv"
  "$root/rtl/clock_gate.sv"
  "$root/sim/macros/fakeram_256x128.sv"
  "$root/sim/cells/ICGx2_ASAP7_75t_L.sv"
)

build() {
  local name=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module transmit_tb -Mdir "$work/$name" "$@" "${sources[@]}" > "$work/$name.build.log" 2>&1
}

run() {
  local name=$1
  shift
  if "$work/$name/Vtransmit_tb" "$@" > "$work/run.log" 2>&1 && grep -q '^PASS' "$work/run.log"; then
    echo "pass  $name $*"
  else
    echo "FAIL  $name $*"
    tail -5 "$work/run.log"
    status=1
  fi
}

status=0
build depth64
build depth3 -GLINK_TX_DEPTH=3

# burst splitting across 4 KB
for beats in 1 17 64 256; do
  run depth64 +row_beats=$beats +batches=3 +seed=$beats
  run depth64 +row_beats=$beats +batches=4 +stall=1 +seed=$((beats + 7))
done

# poison
run depth64 +row_beats=17 +batches=4 +error_rate=40 +seed=3
run depth64 +row_beats=3 +batches=6 +error_rate=150 +stall=1 +seed=4

# credits at zero
run depth64 +row_beats=16 +batches=3 +credit_mode=2 +seed=5
run depth64 +row_beats=5 +batches=4 +credit_mode=1 +stall=1 +seed=6
run depth3 +row_beats=16 +batches=3 +credit_mode=1 +seed=7
run depth3 +row_beats=2 +batches=3 +credit_mode=2 +stall=1 +seed=8

# full batches
run depth64 +row_beats=1 +batches=3 +tokens=2048 +seed=11

# full rate
run depth64 +row_beats=16 +batches=2 +tokens=64 +min_rate=1000 +seed=9
run depth64 +row_beats=256 +batches=2 +tokens=6 +min_rate=1000 +seed=10

exit $status
