#!/bin/bash
# ============================================================================
# power_excerpt.sh  Short excerpt of a power breakdown's tables
# ============================================================================

# Usage: scripts/power_excerpt.sh TITLE ROWS BREAKDOWN_DIR [LOGIC_DIR] > FILE
# ROWS limits the clock gate and bus tables. LOGIC_DIR holds a logic.txt of
# the same database when BREAKDOWN_DIR has none.

set -u
set -o pipefail

fail() {
  echo "$*" >&2
  echo "POWER EXCERPT FAIL" >&2
  exit 1
}

title=${1:-}
rows=${2:-}
tables=${3:-}
logic_dir=${4:-$tables}
[ -n "$title" ] && [ -n "$tables" ] || fail "usage: scripts/power_excerpt.sh TITLE ROWS BREAKDOWN_DIR [LOGIC_DIR]"
[[ "$rows" =~ ^[0-9]+$ ]] || fail "ROWS must be a count of rows, not '$rows'"
for table in summary.txt units.txt clock_gates.txt clock_levels.txt buses.txt; do
  [ -s "$tables/$table" ] || fail "$tables/$table is missing or empty"
done
[ -s "$logic_dir/logic.txt" ] || fail "$logic_dir/logic.txt is missing or empty"

# Heading
echo "$title"
echo "Excerpt written by scripts/power_excerpt.sh from the tables of"
echo "scripts/power_breakdown.tcl. Rows are copied unchanged, except that the"
echo "summary's paths are cut to file names."
echo

# Groups
echo "== Groups (summary.txt)"
grep -v "^#" "$tables/summary.txt" | sed -E 's#(^|[ (])/[^ )]*/([^/ )]+)#\1\2#g' || fail "no rows in summary.txt"
echo

# Units
echo "== Units (units.txt, every row)"
cat "$tables/units.txt"
echo

# Logic by unit and kind
echo "== Logic cells by unit and kind (logic.txt)"
cat "$logic_dir/logic.txt"
echo

# Registers by clock gate, the gates with the most register power first
echo "== Registers by clock gate (clock_gates.txt, first $rows rows by register power)"
grep "^#" "$tables/clock_gates.txt"
grep -v "^#" "$tables/clock_gates.txt" | head -n 1
sorted=$(grep -v "^#" "$tables/clock_gates.txt" | tail -n +2 |
  awk '{ for (i = 1; i <= NF; i++) if ($i ~ /^[0-9]+\.[0-9]+$/) { print $i "\t" $0; break } }' | sort -g -r -k1,1)
[ -n "$sorted" ] || fail "no rows in clock_gates.txt"
echo "$sorted" | head -n "$rows" | cut -f2-
echo "$sorted" | tail -n +$((rows + 1)) |
  awk '{ total += $1; count++ } END { if (count) printf "%d further rows, %.3f mW of registers together\n", count, total }'
echo

# Clock levels
echo "== Clock network by level (clock_levels.txt, without the list of unnamed drivers)"
awk '/^# Cells that drive a clock pin without a tree name/ { exit } { print }' "$tables/clock_levels.txt"

# Widest buses
echo "== Widest buses (buses.txt, first $rows rows)"
grep "^#" "$tables/buses.txt"
grep -v "^#" "$tables/buses.txt" | head -n $((rows + 1))
