#!/bin/bash
# ============================================================================
# run_mutant_trace.sh  Block port trace of a mutated copy
# ============================================================================

# Usage: tb/run_mutant_trace.sh PATCH
# The patch is applied to a copy of the RTL, whose modules are renamed, and
# mutant_trace_tb.sv drives both copies alike and compares every output port
# in every cycle. MUTANT SEEN needs a difference in at least one run.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "$*"
  echo "TRACE FAIL"
  exit 1
}

patch_file=${1:-}
[ -n "$patch_file" ] || fail "usage: tb/run_mutant_trace.sh PATCH"
[ -r "$patch_file" ] || fail "patch $patch_file is not readable"
name=$(basename "$patch_file" .patch)
build=${BUILD_DIR:-build/mutant_trace}/$name
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in verilator patch diff sed awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
rm -rf "$build"
mkdir -p "$build/copy" || fail "cannot create $build"
cp -r rtl "$build/copy/" || fail "cannot copy the RTL"
patch -p1 -d "$build/copy" < "$patch_file" > "$build/patch.log" 2>&1 ||
  fail "$patch_file does not apply: $(tail -n 2 "$build/patch.log")"
diff -rq rtl "$build/copy/rtl" > /dev/null && fail "$patch_file leaves the RTL unchanged"

# Every rishi_ module of the copy takes the suffix, kit cells keep their names
sed -i -E 's/\b(rishi_[a-z0-9_]+)\b/\1_mutant/g' "$build/copy/rtl/"*.sv
modules=$(grep -c "^module rishi_" $(cat rtl/files.f) | awk -F: '{ sum += $2 } END { print sum }')
renamed=$(grep -c "^module rishi_[a-z0-9_]*_mutant\b" "$build/copy/rtl/"*.sv | awk -F: '{ sum += $2 } END { print sum }')
[ "$modules" -gt 0 ] && [ "$modules" = "$renamed" ] || fail "renamed $renamed of $modules modules"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module mutant_trace_tb -j 2 --Mdir "$build/obj" -o sim \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tb/clock_gate_model.v $(cat rtl/files.f) $(sed "s#^rtl/#$build/copy/rtl/#" rtl/files.f) \
  tb/mutant_trace_tb.sv > "$build/build.log" 2>&1
[ -x "$build/obj/sim" ] || fail "the trace did not build: $(grep -m 3 "%Error" "$build/build.log")"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The first forward stage is stopped by rst_n, then by clearing CTRL.ENABLE
seen=0
for plusargs in "+enable_stop=0" "+enable_stop=1"; do
  log=$build/trace_${plusargs#+}.log
  timeout 300 "$build/obj/sim" $plusargs > "$log" 2>&1
  code=$?
  [ $code -eq 124 ] && fail "$plusargs ran out of its 300 s"
  grep -q "TRACE ERROR" "$log" && fail "$plusargs: $(grep -m 1 "TRACE ERROR" "$log")"
  result=$(grep "^TRACE DONE" "$log")
  [ $code -eq 0 ] && [ -n "$result" ] || fail "$plusargs stopped with exit code $code and no verdict"
  grep -m 2 "^DIFFER" "$log"
  grep "^TRACE OFFSETS" "$log"
  printf '%-16s %s\n' "$plusargs" "${result#TRACE DONE }"
  differing=$(sed -nE 's/^TRACE DONE trials [0-9]+ differing ([0-9]+) cycles [0-9]+$/\1/p' <<< "$result")
  [ -n "$differing" ] || fail "$plusargs: verdict line not understood: $result"
  [ "$differing" -gt 0 ] && seen=1
done

[ $seen -eq 1 ] || fail "no port of the block differs: $name"
echo "MUTANT SEEN"
