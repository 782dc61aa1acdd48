#!/bin/bash
# builds the return-side unit testbench and runs its cases
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/return}
mkdir -p "$work"

sources=(
  "$root/tests/units/return_side_tb.sv"
  "$root/rtl/link_rx.sv"
  "$root/rtl/return_buffer.sv"
  "$root/rtl/writeback.sv"
  "$root/rtl/scoreboard.sv"
  "$root/rtl/return_fifo.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_256x128.sv"
  "$root/rtl/sram_256x32.sv"
  "$root/sim/macros/fakeram_256x128.sv"
  "$root/sim/macros/fakeram7_256x32.sv"
  "$root/sim/cells/ICGx2_ASAP7_75t_L.sv"
)

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module return_side_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1

status=0
run() {
  if "$work/obj/Vreturn_side_tb" +verilator+rand+reset+2 "$@" > "$work/run.log" 2>&1 && grep -q '^PASS' "$work/run.log"; then
    echo "pass  $*"
  else
    echo "FAIL  $*"
    grep -m 5 'ERROR\|FAIL' "$work/run.log" || tail -3 "$work/run.log"
    status=1
  fi
}

# credit bounds: no traffic, records with one-beat rows, ring with long rows
run +test=credits +seed=1
run +test=credits +row_beats=1 +tokens=40 +batches=1 +freeze=3000 +seed=2
run +test=credits +row_beats=256 +tokens=2 +batches=1 +freeze=3000 +seed=3

# broken rows and dropped flits
run +test=broken +seed=4
run +test=broken +row_beats=7 +seed=5

# duplicates before and after the write response, after release
run +test=duplicate +latency=200 +seed=6
run +test=duplicate +row_beats=3 +latency=200 +seed=7

# duplicates still queued when the next batch of their parity starts
run +test=stale +row_beats=1 +latency=1500 +seed=21

# write response errors
run +test=response +seed=8
run +test=response +row_beats=100 +seed=9

# release order over two batches, later batch first
run +test=stream +batches=4 +tokens=12 +reverse=1 +rel_stall=50 +seed=10
run +test=stream +batches=5 +tokens=9 +reverse=1 +row_beats=5 +rel_stall=30 +jitter=30 +seed=11

# ring bank collisions under link gaps and stalls
run +test=stream +batches=3 +tokens=10 +gap=30 +w_stall=20 +aw_stall=20 +min_collisions=20 +seed=12
run +test=stream +batches=3 +tokens=8 +row_beats=64 +gap=10 +w_stall=40 +seed=13
run +test=stream +batches=3 +tokens=12 +row_beats=17 +gap=5 +aw_stall=30 +seed=20

# core reset in mid-traffic
run +test=reset +batches=2 +tokens=12 +reset_at=900 +seed=22
run +test=reset +batches=3 +tokens=6 +row_beats=5 +reset_at=1300 +gap=10 +seed=23

# mixed errors
run +test=stream +batches=4 +tokens=10 +duplicates=80 +broken=60 +errors=30 +gap=10 +rel_stall=20 +seed=14
run +test=stream +batches=4 +tokens=6 +row_beats=1 +duplicates=100 +errors=50 +w_stall=30 +seed=15
run +test=stream +batches=3 +tokens=4 +row_beats=256 +duplicates=50 +broken=100 +jitter=50 +seed=16

# full rate
run +test=stream +batches=1 +tokens=128 +row_beats=16 +min_rate=990 +latency=300 +seed=17
run +test=stream +batches=2 +tokens=16 +row_beats=64 +min_rate=990 +latency=300 +seed=18
run +test=stream +batches=1 +tokens=8 +row_beats=256 +min_rate=990 +latency=300 +seed=19

exit $status
