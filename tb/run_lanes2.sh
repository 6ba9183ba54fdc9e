#!/bin/bash
# ============================================================================
# run_lanes2.sh  Two-lane build of rishi_acq on its 16-bin cases
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb_lanes2}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$build/run.log
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "BENCH FAIL"
  exit 1
fi

# The kit cells are not part of the RTL file list
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module rishi_acq_lanes2_tb -j 4 --Mdir "$build/obj" -o sim \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/clock_gate_model.v $(cat rtl/files.f) tb/rishi_acq_bench.sv tb/rishi_acq_lanes2_tb.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/sim" ]; then
  grep -m 20 "%Error" "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

status=0
: > "$log"
for plusargs in "+test=workload_lanes2" "+test=window_sum" "+test=wrap" "+test=overrun"; do
  read -ra arguments <<< "$plusargs"
  timeout 300 "$build/obj/sim" "${arguments[@]}" +period_ns=7.3 > "$build/last.log" 2>&1
  cat "$build/last.log" >> "$log"
  result=$(grep -v "^- " "$build/last.log" | tail -n 1)
  printf '%-24s %s\n' "$plusargs" "$result"
  if [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$build/last.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
