#!/bin/bash
# ============================================================================
# run_faults.sh  Window sum bench against deliberate RTL bugs
# ============================================================================

set -u
cd "$(dirname "$0")/.."

source_dir=build/eco/src
build=${BUILD_DIR:-build/eco/faults}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Fault, lane count, runs that must each end in BENCH FAIL. The fault
# "released" is the RTL of release 1.1, where 0x11C is not mapped.
faults=(
  "zero        1 +test=workload|+test=accumulate|+test=saturate|+test=wrap|+test=fast|+test=backpressure|+test=registers +seed=3|+test=resets +seed=1|+test=resets +seed=2|+test=nco_change"
  "no_clear    1 +test=backpressure|+test=workload"
  "late        1 +test=backpressure"
  "early       1 +test=backpressure"
  "continuous  1 +test=backpressure"
  "link_load   1 +test=backpressure"
  "abort_load  1 +test=backpressure"
  "no_reset    1 +test=resets +seed=1|+test=resets +seed=2"
  "pair16      1 +test=saturate|+test=backpressure"
  "acc25       2 +test=window_sum"
  "upper_bits  1 +test=registers +seed=3|+test=overrun"
  "local       1 +test=resets +seed=1|+test=registers +seed=3"
  "released    1 +test=registers +seed=3|+test=backpressure|+test=resets +seed=1"
)

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "FAULTS FAIL"
  exit 1
fi
if [ ! -f "$source_dir/tb/rishi_acq_bench.sv" ]; then
  echo "$source_dir holds no patched sources, run make eco-sources first"
  echo "FAULTS FAIL"
  exit 1
fi

status=0
for entry in "${faults[@]}"; do
  read -r name lanes runs <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"

  # Patched copy with the fault
  if [ "$name" = released ]; then
    cp -r rtl tb model tests "$copy/"
    patch -s -p1 -d "$copy" < eco/bench.patch || { echo "$name: bench patch does not apply"; status=1; continue; }
  else
    cp -r "$source_dir/." "$copy/"
    patch -s -p1 -d "$copy" < "eco/faults/$name.patch" || { echo "$name: fault does not apply"; status=1; continue; }
  fi

  top=rishi_acq_tb
  [ "$lanes" = 2 ] && top=rishi_acq_lanes2_tb
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module $top -j 4 --Mdir "$copy/obj" -o sim \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$copy/tb/clock_gate_model.v" $(sed "s|^rtl/|$copy/rtl/|" "$copy/rtl/files.f") \
    "$copy/tb/rishi_acq_bench.sv" "$copy/tb/$top.sv" > "$copy/build.log" 2>&1
  if [ ! -x "$copy/obj/sim" ]; then
    grep -m 10 "%Error" "$copy/build.log"
    echo "$name: build failed"
    status=1
    continue
  fi

  # The bench finds the copy's cases from its own path
  IFS='|' read -ra list <<< "$runs"
  for plusargs in "${list[@]}"; do
    read -ra arguments <<< "$plusargs"
    log="$copy/run_$(echo "$plusargs" | tr -c 'a-z0-9\n' '_').log"
    timeout 300 "$copy/obj/sim" "${arguments[@]}" +period_ns=7.3 > "$log" 2>&1
    result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    first=$(grep -m 1 "^ERROR" "$log" | cut -c1-110)
    if [[ "$result" == "BENCH FAIL"* ]]; then
      printf '%-11s %-24s caught  %s\n' "$name" "$plusargs" "$first"
    else
      printf '%-11s %-24s MISSED  %s\n' "$name" "$plusargs" "${result:-no verdict}"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "FAULTS CAUGHT"
else
  echo "FAULTS FAIL"
fi
exit $status
