#!/bin/bash
# ============================================================================
# workload_activity.sh  Gate-level workload run with activity dump
# ============================================================================

# Usage: [DESIGN=rishi_acq_l2] scripts/workload_activity.sh NETLIST OUT_DIR
# Writes OUT_DIR/workload.saif (scope rishi_acq_tb/dut, or rishi_acq_l2_tb/dut)
# and OUT_DIR/sram_accesses.txt.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "$*"
  echo "WORKLOAD ACTIVITY FAIL"
  exit 1
}

netlist=${1:-}
out=${2:-}
[ -n "$netlist" ] && [ -n "$out" ] || fail "usage: scripts/workload_activity.sh NETLIST OUT_DIR"
[ -r "$netlist" ] || fail "netlist $netlist is not readable"
mkdir -p "$out" || fail "cannot create $out"
netlist=$(realpath "$netlist")

# Bench and case of each design
design=${DESIGN:-rishi_acq}
case $design in
  rishi_acq)    bench=rishi_acq_tb;    test=workload ;;
  rishi_acq_l2) bench=rishi_acq_l2_tb; test=workload_lanes2 ;;
  *)            fail "DESIGN is rishi_acq or rishi_acq_l2, not $design" ;;
esac
[ -r "tb/$bench.sv" ] || fail "bench tb/$bench.sv is not readable"
grep -q "^module $design[ (]" "$netlist" || fail "netlist $netlist has no module $design"

for tool in verilator timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's flops switch Q in the same time step as their clock, so a flop
# behind a clock gate or a tree buffer would sample its neighbour's new Q.
# The run uses a copy whose flop and latch outputs have 100 ps of delay.
# Verilator leaves the delayed reset of $recrem at 0, which held every flop
# in reset (no apb_pready on the first access), so the copy's flops take
# RESET_B and SET_B straight from the pin.
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -r "$file" ] || fail "model $file is not readable"
done
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    -e 's/^\([[:space:]]*\)not (int_fwire_r, delayed_RESET_B);/\1not (int_fwire_r, RESET_B);/' \
    -e 's/^\([[:space:]]*\)not (int_fwire_s, delayed_SET_B);/\1not (int_fwire_s, SET_B);/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
delayed=$(awk '/^module sg13g2_dfrbpq_1 /, /^endmodule/' "$out/sg13g2_stdcell.v" | grep -c 'buf #0.1 (Q,')
[ "$delayed" = 1 ] || fail "the Q delay did not reach sg13g2_dfrbpq_1 in the copy of the cell models"
grep -q "^[[:space:]]*not (int_fwire_[rs], delayed_" "$out/sg13g2_stdcell.v" &&
  fail "a delayed reset is still used in the copy of the cell models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rm -f "$out/obj/sim"
timeout 1500 verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module $bench -DWORKLOAD_BENCH=$bench -j "${JOBS:-4}" --Mdir "$out/obj" -o sim \
  "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$netlist" tb/rishi_acq_bench.sv "tb/$bench.sv" tb/workload_activity.sv \
  > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/sim" ]; then
  grep -m 20 "%Error" "$out/build.log"
  [ $status -eq 124 ] && echo "build timed out"
  fail "build failed, see $out/build.log"
fi

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------
saif=$out/workload.saif
rm -f "$saif"
timeout 3600 "$out/obj/sim" +test=$test +period_ns=7.3 +saif="$saif" > "$out/run.log" 2>&1
status=$?
grep -E "^FIGURE|^BENCH|^ACTIVITY" "$out/run.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -ne 0 ] && fail "simulation exited with status $status"
grep -q "BENCH FAIL\|%Error\|^ACTIVITY FAIL" "$out/run.log" && fail "the bench failed, see $out/run.log"
[ "$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS in $out/run.log"
[ -s "$saif" ] || fail "activity file $saif is missing or empty"
grep -q "(DURATION" "$saif" && grep -q "(INSTANCE" "$saif" || fail "$saif has no duration or no instance"

# ----------------------------------------------------------------------------
# Bank access table
# ----------------------------------------------------------------------------
table=$out/sram_accesses.txt
awk '
  /^SRAM window / {
    if (NF != 13) { print "unparsed line: " $0; bad = 1; exit }
    if (!($3 in cycles)) { windows[++count] = $3; cycles[$3] = $5 }
    key = $3 " " $7
    reads[key] = $9; writes[key] = $11; idle[key] = $13
    if (!($7 in seen)) { seen[$7] = 1; banks[++bank_count] = $7 }
    next
  }
  /^SRAM cycles / { total = $3 }
  END {
    if (bad) exit 1
    if (!count || !total) { print "no bank counts in the run log"; exit 1 }
    printf "# Bank accesses of the workload run (cycles with A_MEN high)\n"
    printf "# Window w holds the capture of block w and the processing of block w - 1.\n"
    printf "%-8s %8s  %-11s %8s %8s %6s\n", "window", "cycles", "bank", "reads", "writes", "idle"
    for (w = 1; w <= count; w++)
      for (b = 1; b <= bank_count; b++) {
        key = windows[w] " " banks[b]
        printf "%-8s %8d  %-11s %8d %8d %6d\n", windows[w], cycles[windows[w]], banks[b], reads[key], writes[key], idle[key]
        total_reads[banks[b]] += reads[key]; total_writes[banks[b]] += writes[key]; total_idle[banks[b]] += idle[key]
      }
    for (b = 1; b <= bank_count; b++)
      printf "%-8s %8d  %-11s %8d %8d %6d\n", "all", total, banks[b], total_reads[banks[b]], total_writes[banks[b]], total_idle[banks[b]]
  }' "$out/run.log" > "$table" || { cat "$table"; fail "bank counts could not be read"; }
grep "^all" "$table"
echo "activity $saif"
echo "WORKLOAD ACTIVITY PASS"
exit 0
