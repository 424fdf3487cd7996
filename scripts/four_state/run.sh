#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh: four-state reset simulation of both levels in Icarus
# ----------------------------------------------------------------------------
# Usage: scripts/four_state/run.sh [spe] [spe_slice]    (both by default)
# OUT_DIR holds the compiled benches and the logs. Every level runs its own
# testbench as is, and then once with its failing case from tests/cases,
# which must fail. The RTL is simulated, or with NETLIST_DIR set (a flow
# build folder such as build/flow) each level's synthesized netlist. With
# SLICE_NETLIST set, the slice is that netlist, alone and under the top's
# RTL.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT_DIR=${OUT_DIR:-$ROOT/build/four_state}
KIT_VERILOG=${KIT_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog}
LEVELS=${*:-spe spe_slice}
mkdir -p "$OUT_DIR"
cd "$ROOT" || exit 2

# ============================================================================
# Tools and models
# ============================================================================
for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "FOUR_STATE FAIL: $tool not found"
    exit 2
  fi
done

# Icarus cannot parse the edge-sensitive path without a data source in the
# SRAM models' specify blocks, so the blocks are left out as the models are
# read. They hold timing checks only.
model() {
  sed '/^ *specify/,/^ *endspecify/d' "$KIT_VERILOG/$1"
}

SEQUENTIAL=$KIT_VERILOG/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in fakeram_256x128.v fakeram7_256x32.v stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  if [ ! -r "$KIT_VERILOG/$file" ]; then
    echo "FOUR_STATE FAIL: kit model $file not found"
    exit 2
  fi
done

# Netlists take every cell model of the kit
NETLIST_DIR=${NETLIST_DIR:-}
SLICE_NETLIST=${SLICE_NETLIST:-}
MODE=rtl
[ -n "$SLICE_NETLIST" ] && MODE=rtl_slice_netlist
[ -n "$NETLIST_DIR" ] && MODE=netlist
if [ $MODE != rtl ]; then
  source scripts/scan_shift/cell_models.sh
  if ! message=$(cell_models "$OUT_DIR/models"); then
    echo "FOUR_STATE FAIL: $message"
    exit 2
  fi
fi

# ============================================================================
# Levels
# ============================================================================
failures=0

for level in $LEVELS; do
  case $level in
    spe)
      json=design.json
      bench=spe_four_state_tb
      case_file=tests/cases/four_state_spe_unknown_din_valid.args ;;
    spe_slice)
      json=designs/spe_slice.json
      bench=spe_slice_four_state_tb
      case_file=tests/cases/four_state_spe_slice_unknown_req_valid.args ;;
    *)
      echo "FOUR_STATE FAIL: unknown level $level"
      exit 2 ;;
  esac
  start=$(date +%s)

  # Compile
  if [ $MODE = rtl ]; then
    files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $json) || exit 2
    compiled=$(iverilog -g2012 -I scripts/four_state -s $bench -o "$OUT_DIR/$level.$MODE.vvp" $files \
      <(model fakeram_256x128.v) <(model fakeram7_256x32.v) "$SEQUENTIAL" \
      scripts/four_state/$bench.sv > "$OUT_DIR/$level.$MODE.compile.log" 2>&1 && echo yes)
  elif [ $MODE = rtl_slice_netlist -a $level = spe ]; then
    # The file that defines spe_slice gives way to the netlist
    [ -r "$SLICE_NETLIST" ] || { echo "FOUR_STATE FAIL $level: netlist $SLICE_NETLIST not found"; exit 2; }
    files=$(python3 -c 'import json, re, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"]
      if not re.search(r"^\s*module\s+spe_slice\b", open(f).read(), re.M)))' $json) || exit 2
    compiled=$(iverilog -g2012 -DSLICE_NETLIST -I scripts/four_state -s $bench -o "$OUT_DIR/$level.$MODE.vvp" \
      scripts/four_state/$bench.sv $files "$SLICE_NETLIST" "$OUT_DIR"/models/*.v \
      > "$OUT_DIR/$level.$MODE.compile.log" 2>&1 && echo yes)
  else
    if [ $MODE = rtl_slice_netlist ]; then
      files=$SLICE_NETLIST
    else
      files="$NETLIST_DIR/$level/results/1_synth.v"
      [ $level = spe ] && files="$files $NETLIST_DIR/spe_slice/results/1_synth.v"
    fi
    for file in $files; do
      [ -r "$file" ] || { echo "FOUR_STATE FAIL $level: netlist $file not found"; exit 2; }
    done
    compiled=$(iverilog -g2012 -DNETLIST -I scripts/four_state -s $bench -o "$OUT_DIR/$level.$MODE.vvp" \
      scripts/four_state/$bench.sv $files "$OUT_DIR"/models/*.v > "$OUT_DIR/$level.$MODE.compile.log" 2>&1 && echo yes)
  fi
  if [ "$compiled" != yes ]; then
    grep -v "sorry: " "$OUT_DIR/$level.$MODE.compile.log" | head -20
    echo "FOUR_STATE FAIL $level: Icarus cannot read the $MODE sources, see $OUT_DIR/$level.$MODE.compile.log"
    failures=$((failures + 1))
    continue
  fi

  # Own run
  vvp -n "$OUT_DIR/$level.$MODE.vvp" > "$OUT_DIR/$level.$MODE.log" 2>&1
  status=$?
  grep "^FOUR_STATE" "$OUT_DIR/$level.$MODE.log"
  if [ $status -ne 0 ] || grep -q "^FOUR_STATE FAIL" "$OUT_DIR/$level.$MODE.log" \
     || ! grep -q "^FOUR_STATE PASS $level:" "$OUT_DIR/$level.$MODE.log"; then
    echo "FOUR_STATE FAIL $level: see $OUT_DIR/$level.$MODE.log"
    failures=$((failures + 1))
  fi

  # Failing case
  name=$(basename "$case_file" .args)
  if [ ! -r "$case_file" ]; then
    echo "FOUR_STATE FAIL $level: $case_file not found"
    failures=$((failures + 1))
  else
    plusargs=$(grep -v '^#' "$case_file")
    vvp -n "$OUT_DIR/$level.$MODE.vvp" $plusargs > "$OUT_DIR/$name.$MODE.log" 2>&1
    if grep -q "^FOUR_STATE FAIL $level:" "$OUT_DIR/$name.$MODE.log" && grep -q "^FOUR_STATE ERROR" "$OUT_DIR/$name.$MODE.log"; then
      echo "FOUR_STATE INFO $level: $name fails as it must"
      grep -m 3 "^FOUR_STATE ERROR" "$OUT_DIR/$name.$MODE.log"
    else
      echo "FOUR_STATE FAIL $level: $name did not fail, see $OUT_DIR/$name.$MODE.log"
      failures=$((failures + 1))
    fi
  fi

  echo "FOUR_STATE INFO $level: $MODE, $(($(date +%s) - start)) s"
done

if [ $failures -eq 0 ]; then
  echo "FOUR_STATE PASS $MODE: $LEVELS"
else
  echo "FOUR_STATE FAIL $MODE: $failures failures"
  exit 1
fi
