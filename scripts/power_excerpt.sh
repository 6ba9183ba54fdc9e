#!/bin/bash
# ============================================================================
# power_excerpt.sh  Short excerpt of a power breakdown's tables
# ============================================================================

# Usage: scripts/power_excerpt.sh TITLE ROWS BREAKDOWN_DIR [LOGIC_DIR] > FILE
#        scripts/power_excerpt.sh TITLE ROWS --design NAME BREAKDOWN_DIR
#                                 [--design NAME BREAKDOWN_DIR ...] > FILE
# ROWS limits the clock gate and bus tables. LOGIC_DIR holds a logic.txt of
# the same database when BREAKDOWN_DIR has none. With --design, every folder
# must hold its own logic.txt and the trees.txt of scripts/clock_tree_power.tcl.

set -u
set -o pipefail

fail() {
  echo "$*" >&2
  echo "POWER EXCERPT FAIL" >&2
  exit 1
}

title=${1:-}
rows=${2:-}
[ -n "$title" ] && [ $# -ge 3 ] ||
  fail "usage: scripts/power_excerpt.sh TITLE ROWS BREAKDOWN_DIR [LOGIC_DIR] | --design NAME BREAKDOWN_DIR ..."
[[ "$rows" =~ ^[0-9]+$ ]] || fail "ROWS must be a count of rows, not '$rows'"
shift 2

# Designs and their folders
names=()
folders=()
logic_folders=()
if [ "$1" = "--design" ]; then
  while [ $# -gt 0 ]; do
    [ "$1" = "--design" ] && [ $# -ge 3 ] || fail "expected --design NAME BREAKDOWN_DIR, not '$*'"
    names+=("$2")
    folders+=("$3")
    logic_folders+=("$3")
    shift 3
  done
  required="summary.txt units.txt clock_gates.txt clock_levels.txt buses.txt logic.txt trees.txt"
else
  [ $# -le 2 ] || fail "unexpected arguments after the logic folder: '${*:3}'"
  names+=("")
  folders+=("$1")
  logic_folders+=("${2:-$1}")
  required="summary.txt units.txt clock_gates.txt clock_levels.txt buses.txt"
fi
for index in "${!folders[@]}"; do
  for table in $required; do
    [ -s "${folders[$index]}/$table" ] || fail "${folders[$index]}/$table is missing or empty"
  done
  [ -s "${logic_folders[$index]}/logic.txt" ] || fail "${logic_folders[$index]}/logic.txt is missing or empty"
done

# Heading
echo "$title"
echo "Excerpt written by scripts/power_excerpt.sh from the tables of"
echo "scripts/power_breakdown.tcl. Rows are copied unchanged, except that the"
echo "summary's paths are cut to file names."

for index in "${!folders[@]}"; do
  tables=${folders[$index]}
  logic_dir=${logic_folders[$index]}
  if [ -n "${names[$index]}" ]; then
    echo
    echo "=================================================================="
    echo "${names[$index]}"
    echo "=================================================================="
  fi
  echo

  # Groups
  echo "== Groups (summary.txt)"
  grep -v "^#" "$tables/summary.txt" | sed -E 's#(^|[ (])/[^ )]*/([^/ )]+)#\1\2#g' || fail "no rows in $tables/summary.txt"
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
  grep -v "^#" "$tables/clock_gates.txt" | awk 'NR == 1'
  sorted=$(grep -v "^#" "$tables/clock_gates.txt" | tail -n +2 |
    awk '{ for (i = 1; i <= NF; i++) if ($i ~ /^[0-9]+\.[0-9]+$/) { print $i "\t" $0; break } }' | sort -g -r -k1,1)
  [ -n "$sorted" ] || fail "no rows in $tables/clock_gates.txt"
  echo "$sorted" | awk -v last="$rows" 'NR <= last' | cut -f2-
  echo "$sorted" | tail -n +$((rows + 1)) |
    awk '{ total += $1; count++ } END { if (count) printf "%d further rows, %.3f mW of registers together\n", count, total }'
  echo

  # Clock levels
  echo "== Clock network by level (clock_levels.txt, without the list of unnamed drivers)"
  awk '/^# Cells that drive a clock pin without a tree name/ { exit } { print }' "$tables/clock_levels.txt"

  # Clock trees, the costliest first
  if [ -n "${names[$index]}" ]; then
    echo "== Clock trees (trees.txt of scripts/clock_tree_power.tcl, first $rows rows)"
    grep "^#" "$tables/trees.txt"
    grep -v "^#" "$tables/trees.txt" | awk -v last=$((rows + 1)) 'NR <= last'
    grep -E "^(all trees|sinks weighted|uW per sink)" "$tables/trees.txt" || fail "no totals in $tables/trees.txt"
    echo
  fi

  # Widest buses
  echo "== Widest buses (buses.txt, first $rows rows)"
  grep "^#" "$tables/buses.txt"
  grep -v "^#" "$tables/buses.txt" | awk -v last=$((rows + 1)) 'NR <= last'
done
