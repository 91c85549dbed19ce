#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : scan shift simulation of the final netlist
# ----------------------------------------------------------------------------
# Usage: tests/scan/run.sh [NETLIST [WORK_DIR]]
set -u

netlist="${1:+$(realpath -m "$1")}"
work="${2:+$(realpath -m "$2")}"

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

netlist="${netlist:-build/rmm/views/rmm.v}"
work="${work:-build/scan_sim}"
report="build/rmm/reports/scan_chains.rpt"
liberty_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"

fail() {
  echo "FAIL: $*"
  echo "0 passed, 16 failed"
  exit 1
}

for file in "$netlist" "$report"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models and chain table
# ----------------------------------------------------------------------------
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=("$liberty_dir"/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*)
done

python3 scripts/cell_models.py --netlist "$netlist" \
  --models tests/scan/cells.sv model/fakeram_256x128.sv \
  --output "$work/cells_generated.v" "${liberty[@]}" || fail "cell models"

python3 tests/scan/chain_table.py --report "$report" --output "$work/chains.svh" \
  || fail "chain table"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Undriven nets stay at 0 in this two-state simulation, so a cut chain
# shows a constant output.
start=$SECONDS
if ! verilator --binary --timing --top-module scan_shift_tb -Mdir "$work/obj" \
     --timescale 1ns/1ps --build-jobs 4 --verilate-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -I"$work" \
     tests/scan/cells.sv model/fakeram_256x128.sv "$work/cells_generated.v" "$netlist" \
     tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1; then
  fail "build (see $work/build.log)"
fi
built=$SECONDS

"$work/obj/Vscan_shift_tb" > "$work/run.log" 2>&1
echo "build $((built - start)) s, simulation $((SECONDS - built)) s" >> "$work/run.log"

grep -E "^(chain| {10}|build)" "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log" || {
  grep -q "^[0-9]* passed, [0-9]* failed" "$work/run.log" || fail "simulation ended early (see $work/run.log)"
  grep "^[0-9]* passed, [0-9]* failed" "$work/run.log"
  exit 1
}
grep "^[0-9]* passed, [0-9]* failed" "$work/run.log"
