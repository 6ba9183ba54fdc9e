#!/bin/bash
# ============================================================================
# equiv_engine.sh  Port equivalence of a mutated engine
# ============================================================================

# Usage: formal/equiv_engine.sh PATCH
# The patch is applied to a copy of the engine's sources, and the copy is
# proved equal to the RTL at every port of rishi_engine, in every cycle, from
# a start of zeros. The run goes to build/formal/NAME unless BUILD_DIR is set.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "$*"
  echo "EQUIV FAIL"
  exit 1
}

patch_file=${1:-}
[ -n "$patch_file" ] || fail "usage: formal/equiv_engine.sh PATCH"
[ -r "$patch_file" ] || fail "patch $patch_file is not readable"
name=$(basename "$patch_file" .patch)
build=${BUILD_DIR:-build/formal}/$name
seconds=${EQUIV_SECONDS:-1800}

for tool in yosys yosys-abc python3 patch timeout cmp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ----------------------------------------------------------------------------
# Original and mutated copies
# ----------------------------------------------------------------------------
engine=rtl/rishi_engine.sv
models="rtl/rishi_clock_gate.sv rtl/rishi_sine_table.sv rtl/rishi_twiddle.sv rtl/rishi_butterfly.sv"

rm -rf "$build"
for side in gold gate; do
  mkdir -p "$build/$side/rtl" || fail "cannot create $build"
  cp $models $engine "$build/$side/rtl/" || fail "cannot copy the engine's sources"
done

patch -p1 -d "$build/gate" < "$patch_file" > "$build/patch.log" 2>&1 ||
  fail "$patch_file does not apply: $(tail -n 2 "$build/patch.log")"
cmp -s "$build/gold/$engine" "$build/gate/$engine" && fail "$patch_file leaves $engine unchanged"

# The twiddle and butterfly are cut out below, so a mutant must not be there
for model in $models; do
  cmp -s "$build/gold/$model" "$build/gate/$model" || fail "$patch_file changes $model, which the proof cuts out"
done

printf 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\nendmodule\n' > "$build/gate_cell.v"

# ----------------------------------------------------------------------------
# Each copy read, flattened and its clock gate folded
# ----------------------------------------------------------------------------
# LANES is 1, as the block is built. The twiddle and the butterfly lane hold
# the multipliers and the sine table, so they are cut out and their ports
# compared instead.
for side in gold gate; do
  cat > "$build/$side.ys" <<EOF
read_verilog -lib $build/gate_cell.v
read_slang --threads 1 --top rishi_engine -G LANES=1 --blackboxed-module rishi_twiddle --blackboxed-module rishi_butterfly $(printf " $build/$side/%s" $models $engine)
hierarchy -top rishi_engine
proc
flatten
memory -nomap
memory_map
opt_clean
write_json $build/${side}_read.json
EOF
  yosys -q -l "$build/$side.log" "$build/$side.ys" > /dev/null 2>&1 ||
    fail "yosys could not read the $side copy: $(grep -m 3 -i error "$build/$side.log")"
  python3 formal/engine_miter.py fold "$build/${side}_read.json" "$build/$side.json" $side \
    --cut rishi_twiddle,rishi_butterfly || fail "the $side copy could not be folded"
done

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
# scan_en is held low, as in the functional mode of the interface and as
# sign-off holds it. Shifting opens the engine's clock gate while it is idle.
python3 formal/engine_miter.py miter "$build/gold.json" "$build/miter.v" --hold scan_en=0 ||
  fail "the miter could not be written"

cat > "$build/miter.ys" <<EOF
read_json $build/gold.json
read_json $build/gate.json
read_verilog -sv $build/miter.v
hierarchy -top miter
flatten
opt_clean
async2sync
techmap
opt -fast
dffunmap
setundef -zero -init
select -assert-none t:\$dlatch t:\$dlatchsr t:\$sr t:\$_DLATCH_* t:\$_SR_*
aigmap
opt_clean
select -assert-count 1 o:trigger
write_aiger -zinit -map $build/miter.aim $build/miter.aig
EOF
yosys -q -l "$build/miter.log" "$build/miter.ys" > /dev/null 2>&1 ||
  fail "yosys could not build the miter: $(grep -m 3 -i error "$build/miter.log")"

# ----------------------------------------------------------------------------
# Sequential equivalence
# ----------------------------------------------------------------------------
# dprove leaves an undecided miter in its working folder
(cd "$build" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T 600") \
  > "$build/dprove.log" 2>&1
code=$?
grep -E "^(Original miter|K-step|Networks are|Output .* asserted)" "$build/dprove.log" | sed 's/\x1b\[[0-9;]*m//g'

[ $code -eq 124 ] && fail "the proof ran out of its $seconds s"
[ $code -eq 0 ] || fail "yosys-abc stopped with exit code $code"
grep -q "^Networks are equivalent\." "$build/dprove.log" || fail "not proved equal: $name"

echo "EQUIV PASS"
