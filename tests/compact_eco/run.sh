#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : compact ECO bench runs on a gate-level netlist
# ----------------------------------------------------------------------------
# Usage: tests/compact_eco/run.sh NETLIST [WORK_DIR]
set -u

netlist="${1:+$(realpath -m "$1")}"
work="${2:+$(realpath -m "$2")}"

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

work="${work:-build/compact_eco_sim}"
liberty_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"

runs=(
  "+test=ghost +seed=29"
  "+test=ghost_stall +seed=31"
  "+test=read_hold +seed=37"
  "+test=revision +seed=41"
)
# The grade runs the bench at its own period
period="+period_ns=${PERIOD_NS:-0.6944}"

fail() {
  echo "FAIL: $*"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

[ -n "$netlist" ] || fail "no netlist given"
[ -s "$netlist" ] || fail "missing $netlist"
mkdir -p "$work/logs"

# ----------------------------------------------------------------------------
# Patched bench
# ----------------------------------------------------------------------------
# Release 1.1's ECO bench with the compact ECO's patch on top
rm -rf "$work/src"
mkdir -p "$work/src"
cp -a tb "$work/src/"
for patch in eco/bench.patch eco/compact/bench.patch; do
  patch -d "$work/src" -p1 --no-backup-if-mismatch < "$patch" > "$work/patch.log" 2>&1 \
    || fail "$patch does not apply (see $work/patch.log)"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
liberty=()
for vt in RVT LVT SLVT; do
  liberty+=("$liberty_dir"/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*)
done

python3 scripts/cell_models.py --netlist "$netlist" \
  --models tests/scan/cells.sv model/fakeram_256x128.sv \
  --output "$work/cells_generated.v" "${liberty[@]}" > "$work/cells.log" 2>&1 \
  || fail "cell models (see $work/cells.log)"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Flops start at 0 in this two-state simulation, and the bench arms its
# checks only after both resets.
start=$SECONDS
if ! verilator --binary --timing --top-module rmm_tb -Mdir "$work/obj" \
     --timescale 1ns/1ps --build-jobs 4 --verilate-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     tests/scan/cells.sv model/fakeram_256x128.sv "$work/cells_generated.v" "$netlist" \
     "$work/src/tb/rmm_model_pkg.sv" "$work/src/tb/rmm_tb.sv" > "$work/logs/build.log" 2>&1; then
  fail "build (see $work/logs/build.log)"
fi
echo "build $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed 's/+//g; s/ /,/g')"
  log="$work/logs/$name.log"
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/Vrmm_tb" $run $period > "$log" 2>&1
  rc=$?
  # the simulator's own closing lines start with a dash
  if [ "$rc" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s, exit $rc): $(grep -m 1 'BENCH ERROR\|%Error\|BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
