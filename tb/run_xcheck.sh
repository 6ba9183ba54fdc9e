#!/bin/bash
# ============================================================================
# run_xcheck.sh  Icarus four-state check of either design after reset
# ============================================================================

# Extra arguments go to the simulation, for example +undriven=presetn.
# DESIGN=rishi_acq_l2 checks the two-lane derivative.

set -u
cd "$(dirname "$0")/.."

design=${DESIGN:-rishi_acq}
case $design in
  rishi_acq)    files=rtl/files.f;    defines=() ;;
  rishi_acq_l2) files=rtl/files_l2.f; defines=(-DRISHI_ACQ_L2) ;;
  *) echo "unknown design $design"; echo "XCHECK FAIL"; exit 1 ;;
esac
build=${BUILD_DIR:-build/tb_xcheck_$design}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "$tool not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# Icarus 13 cannot parse concurrent assertions that use $past, so each RTL
# file is compiled from a copy without its assert property statements. They
# have no bearing on the four-state check.
sources=()
mkdir -p "$build/rtl"
for file in $(sed -e 's/#.*//' "$files"); do
  awk '/assert property/ { skip = 1 } !skip { print } skip && /;[[:space:]]*$/ { skip = 0 }' \
    "$file" > "$build/rtl/$(basename "$file")"
  sources+=("$build/rtl/$(basename "$file")")
done

# The SRAM model of the kit, our own model of the clock gate cell
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s xcheck_tb -o "$build/xcheck.vvp" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/clock_gate_model.v "${sources[@]}" tb/xcheck_tb.sv \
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
