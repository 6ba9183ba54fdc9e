#!/bin/bash
# ============================================================================
# scan_flush.sh  Scan shift flush of a gate-level netlist
# ============================================================================

# Usage: scripts/scan_flush.sh NETLIST [CHAIN_TABLE]
# The chain table defaults to reports/scan_chains.txt beside the netlist, and
# the run goes to scan_flush/ beside it unless BUILD_DIR is set.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "$*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

netlist=${1:-}
[ -n "$netlist" ] || fail "usage: scripts/scan_flush.sh NETLIST [CHAIN_TABLE]"
[ -r "$netlist" ] || fail "netlist $netlist is not readable"
chains=${2:-$(dirname "$netlist")/reports/scan_chains.txt}
[ -r "$chains" ] || fail "chain table $chains is not readable"
build=${BUILD_DIR:-$(dirname "$netlist")/scan_flush}
mkdir -p "$build" || fail "cannot create $build"

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Every line is a chain index, a position and an instance. Positions must
# count up from 0 within each chain, and all eight chains must be present.
lengths=$(awk '
  /^#/ || NF == 0 { next }
  NF != 3 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/ { print "unparsed line " NR ": " $0; bad = 1; exit }
  $2 != count[$1] + 0 { print "chain " $1 " position " $2 " out of order at line " NR; bad = 1; exit }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!count[chain]) { print "chain " chain " is missing"; exit 1 }
      printf "+length%d=%d ", chain, count[chain]
    }
  }' "$chains") || fail "$chains: $lengths"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's flops switch Q in the same time step as their clock. A flop behind
# a clock gate or a tree buffer then samples its neighbour's new Q and a bit
# is lost, so the run uses a copy whose flop and latch outputs have 100 ps of
# delay.
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -r "$file" ] || fail "model $file is not readable"
done
sed -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\([[:space:]]*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
delayed=$(awk '/^module sg13g2_sdfrbpq_1 /, /^endmodule/' "$build/sg13g2_stdcell.v" | grep -c 'buf #0.1 (Q,')
[ "$delayed" = 1 ] || fail "the Q delay did not reach sg13g2_sdfrbpq_1 in the copy of the cell models"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# The bench holds the top module that the netlist defines
case $(grep -m 1 -oE '^module rishi_acq(_l2)?\b' "$netlist") in
  "module rishi_acq")    top=() ;;
  "module rishi_acq_l2") top=(-DRISHI_ACQ_L2) ;;
  *) fail "$netlist defines neither rishi_acq nor rishi_acq_l2" ;;
esac
timeout 120 iverilog -g2012 -DFUNCTIONAL "${top[@]}" -s scan_flush_tb -o "$build/flush.vvp" \
  "$cells/sg13g2_udp.v" "$build/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$netlist" tb/scan/scan_flush_tb.v > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/flush.vvp" ]; then
  grep -iE "error|timeout" "$build/build.log" | head -n 20
  [ $status -eq 124 ] && echo "compile timed out"
  fail "compile failed, see $build/build.log"
fi

# shellcheck disable=SC2086
timeout 150 vvp -n "$build/flush.vvp" $lengths > "$build/run.log" 2>&1
status=$?
grep -E "^chain |^ERROR|SCAN FLUSH" "$build/run.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -ne 0 ] && fail "simulation exited with status $status"
grep -q "^SCAN FLUSH FAIL" "$build/run.log" && exit 1
[ "$(grep -c '^chain .* PASS ' "$build/run.log")" = 8 ] || fail "not every chain passed"
grep -qx "SCAN FLUSH PASS" "$build/run.log" || fail "no pass line"
exit 0
