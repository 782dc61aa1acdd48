#!/bin/bash
# front unit testbench: run_front.sh [LANES ...]; every test at each lane count
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/front}
tests="gaps full shift random"
status=0
for lanes in ${@:-8 4 2}; do
  dir=$build/lanes_$lanes
  mkdir -p "$dir"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GNUM_LANES=$lanes \
    --top-module front_tb -Mdir "$dir/obj" \
    tests/units/front_tb.sv tests/units/front_harness.sv \
    rtl/router_in.sv rtl/expert_map.sv rtl/index_buffer.sv rtl/index_lane.sv rtl/slot_scan.sv \
    rtl/layout_tx.sv rtl/assign_pass.sv rtl/descriptor_queue.sv rtl/clock_gate.sv \
    rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/regfile_128x64.sv \
    sim/macros/*.sv sim/cells/*.sv > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
  for test in $tests; do
    if "$dir/obj/Vfront_tb" +test=$test +seed=1 > "$dir/$test.log" 2>&1 && grep -q '^PASS' "$dir/$test.log"; then
      echo "PASS lanes $lanes $test: $(grep -o 'maximum latency [0-9]*' "$dir/$test.log")"
    else
      echo "FAIL lanes $lanes $test (see $dir/$test.log)"
      status=1
    fi
  done
done
exit $status
