#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: scan shift simulation through every chain of one level
# ----------------------------------------------------------------------------
# Usage: scripts/scan_shift/run.sh LEVEL DB [SLICE_DB]
# LEVEL is spe_slice or spe. The top needs the slice's database, whose
# netlist is linked under every slice instance. SIM selects icarus (the
# default) or verilator, OUT_DIR the work folder and THREADS the threads.
# The level's own netlist and a copy with the broken chains of tests/cases
# are simulated side by side, and the copy must fail.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LEVEL=${1:-}
DB=${2:-}
SLICE_DB=${3:-}
OUT_DIR=${OUT_DIR:-$ROOT/build/scan_shift}
THREADS=${THREADS:-4}
SIM=${SIM:-icarus}
BROKEN_CASE=$ROOT/tests/cases/scan_swapped_si.tcl
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "SCAN_SHIFT FAIL $LEVEL: $*"
  exit 1
}

case $LEVEL in
  spe_slice | spe) ;;
  *) echo "SCAN_SHIFT FAIL: usage run.sh spe_slice|spe DB [SLICE_DB]"; exit 2 ;;
esac
case $SIM in
  icarus)    tools="openroad iverilog vvp" ;;
  verilator) tools="openroad verilator" ;;
  *)         fail "SIM must be icarus or verilator" ;;
esac
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done

[ -r "$DB" ] || fail "database '$DB' not found"
DB=$(cd "$(dirname "$DB")" && pwd)/$(basename "$DB")
if [ $LEVEL = spe ]; then
  [ -r "$SLICE_DB" ] || fail "slice database '$SLICE_DB' not found"
  SLICE_DB=$(cd "$(dirname "$SLICE_DB")" && pwd)/$(basename "$SLICE_DB")
fi
[ -r "$BROKEN_CASE" ] || fail "$BROKEN_CASE not found"
mkdir -p "$OUT_DIR"
cd "$ROOT" || exit 2
start=$(date +%s)

# ============================================================================
# Cell models
# ============================================================================
source scripts/scan_shift/cell_models.sh
MODELS=$OUT_DIR/${LEVEL}_models
message=$(cell_models "$MODELS") || fail "$message"

# ============================================================================
# Chains and netlists
# ============================================================================
# chains DB FOLDER [EDIT] [SLICE_CHAINS]
chains() {
  mkdir -p "$2"
  SCAN_DB=$1 SCAN_OUT=$2 SCAN_EDIT=${3:-} SCAN_SLICE_CHAINS=${4:-} \
    openroad -no_init -no_splash -threads "$THREADS" -exit scripts/scan_shift/chains.tcl > "$2/chains.log" 2>&1
  grep "^SCAN_SHIFT\|^Swapped" "$2/chains.log" | grep -v "INFO .*: chain "
  grep -q "^SCAN_SHIFT TRACE \(PASS\|FAIL\)" "$2/chains.log" || fail "chains.tcl did not finish, see $2/chains.log"
}

SLICE_CHAINS=
SLICE_NETLIST=
if [ $LEVEL = spe ]; then
  chains "$SLICE_DB" "$OUT_DIR/slice"
  grep -q "^SCAN_SHIFT TRACE PASS" "$OUT_DIR/slice/chains.log" || fail "slice chains broken"
  SLICE_CHAINS=$OUT_DIR/slice/spe_slice.chains
  SLICE_NETLIST=$OUT_DIR/slice/spe_slice.v
fi

OWN=$OUT_DIR/$LEVEL
BROKEN=$OUT_DIR/${LEVEL}_broken
chains "$DB" "$OWN" "" "$SLICE_CHAINS"
chains "$DB" "$BROKEN" "$BROKEN_CASE" "$SLICE_CHAINS"

# ============================================================================
# Simulation
# ============================================================================
DEFINES=
[ $LEVEL = spe ] && DEFINES=-DSCAN_TOP

# build FOLDER: compiles the testbench with FOLDER's netlist
build() {
  local folder=$1
  local sources=(scripts/scan_shift/scan_shift_tb.sv "$folder/$LEVEL.v" $SLICE_NETLIST
                 "$MODELS"/fakeram*.v "$MODELS"/*_RVT_*.v)
  if [ $SIM = icarus ]; then
    iverilog -g2012 -I "$folder" $DEFINES -s scan_shift_tb -o "$folder/sim.vvp" \
      "${sources[@]}" > "$folder/build.log" 2>&1
  else
    rm -rf "$folder/verilator"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs "$THREADS" \
      -Mdir "$folder/verilator" -I"$folder" $DEFINES --top-module scan_shift_tb \
      "${sources[@]}" > "$folder/build.log" 2>&1
  fi
}

# Both runs take one thread each.
simulate() {
  if [ $SIM = icarus ]; then
    vvp -n "$1/sim.vvp" > "$1/sim.log" 2>&1
  else
    "$1/verilator/Vscan_shift_tb" > "$1/sim.log" 2>&1
  fi
}

build "$OWN" || fail "the testbench did not build, see $OWN/build.log"
build "$BROKEN" || fail "the testbench did not build, see $BROKEN/build.log"
simulate "$OWN" &
simulate "$BROKEN" &
wait

echo "SCAN_SHIFT INFO $LEVEL: own netlist"
grep "^SCAN_SHIFT" "$OWN/sim.log"
echo "SCAN_SHIFT INFO $LEVEL: broken chains"
grep "^SCAN_SHIFT" "$BROKEN/sim.log"
echo "SCAN_SHIFT INFO $LEVEL: $SIM, $(($(date +%s) - start)) s"

# ============================================================================
# Verdict
# ============================================================================
grep -q "^SCAN_SHIFT TRACE PASS" "$OWN/chains.log" || fail "chains of $(basename "$DB") are broken, see $OWN"
grep -q "^SCAN_SHIFT SIM PASS" "$OWN/sim.log" || fail "chains of $(basename "$DB") do not shift, see $OWN"
grep -q "^SCAN_SHIFT TRACE FAIL" "$BROKEN/chains.log" || fail "the trace passed the broken chains"
grep -q "^SCAN_SHIFT SIM FAIL" "$BROKEN/sim.log" || fail "the simulation passed the broken chains"
lengths=$(sed -n 's/^chain [0-9]* length \([0-9]*\).*/\1/p' "$OWN/$LEVEL.chains" | paste -sd' ')
echo "SCAN_SHIFT PASS $LEVEL: $(wc -l < "$OWN/$LEVEL.chains") chains of $lengths flops, broken chains caught"
