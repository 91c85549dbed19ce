#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : forced-stall run on a macro model without read-data hold
# ----------------------------------------------------------------------------
# Passes only when the testbench fails on this model by result mismatches.
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build="build/verif/xmodel"
mkdir -p "$build"

# design sources with the macro model swapped
sources=()
for file in rtl/*_pkg.sv; do
  [ -e "$file" ] && sources+=("$file")
done
for file in rtl/*.sv model/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    model/fakeram_256x128.sv) sources+=(tests/xmodel/fakeram_256x128_xdisable.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(tb/rmm_model_pkg.sv tb/rmm_tb.sv)
printf '%s\n' "${sources[@]}" > "$build/files.f"

log="$build/stall.log"
tools/four_state_sim.sh "$build/files.f" rmm_tb +test=stall +seed=3 +period_ns=0.6944 > "$log" 2>&1
status=$?

# the run must have started and ended on result mismatches
if ! grep -q "^BENCH START" "$log"; then
  echo "FAIL: the testbench did not run (see $log)"
  exit 1
fi
if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "FAIL: the testbench passed with read data lost during stalls"
  exit 1
fi
if ! grep -q "^BENCH ERROR.*beat" "$log"; then
  echo "FAIL: the testbench failed without a result mismatch (see $log)"
  exit 1
fi
echo "PASS: the testbench failed as expected (exit $status, $(grep -c '^BENCH ERROR' "$log") errors)"
grep -m 1 "^BENCH ERROR" "$log"
