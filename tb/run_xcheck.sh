#!/bin/bash
# ============================================================================
# run_xcheck.sh  Icarus four-state check of rishi_acq after reset
# ============================================================================

# Extra arguments go to the simulation, for example +undriven=presetn.

set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb_xcheck}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "$tool not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# The SRAM model of the kit, our own model of the clock gate cell
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$build/xcheck.vvp" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/clock_gate_model.v $(cat rtl/files.f) tb/xcheck_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$build/xcheck.vvp" ]; then
  grep -v "sorry: constant selects" "$build/build.log" | head -n 20
  echo "XCHECK FAIL"
  exit 1
fi

timeout 300 vvp -n "$build/xcheck.vvp" "$@" > "$build/run.log" 2>&1
status=$?
grep -E "ERROR|XCHECK|undriven|FATAL|internal error" "$build/run.log" | head -n 20
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/run.log" || grep -q "internal error" "$build/run.log"; then
  grep -q "^XCHECK FAIL" "$build/run.log" || echo "XCHECK FAIL"
  exit 1
fi
exit 0
