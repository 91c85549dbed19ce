#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : four-state check of the control outputs after both resets
# ----------------------------------------------------------------------------
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build="build/verif/xstate"
log="$build/run.log"
mkdir -p "$build"
rm -f "$log"

# RTL_DIR names a patched copy of the RTL.
rtl_dir="${RTL_DIR:-rtl}"
sources=()
for file in "$rtl_dir"/*_pkg.sv; do
  [ -e "$file" ] && sources+=("$file")
done
for file in "$rtl_dir"/*.sv model/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(tests/xstate/rmm_xstate_tb.sv)
printf '%s\n' "${sources[@]}" > "$build/files.f"

tools/four_state_sim.sh "$build/files.f" rmm_xstate_tb > "$log" 2>&1
status=$?

# Every line must come from the testbench. A simulator message, such as an
# assertion, a compile error or a warning, fails the check.
if [ ! -s "$log" ]; then
  echo "XSTATE FAIL the simulation wrote nothing (exit $status)"
  exit 1
fi
unexpected="$(grep -v '^XSTATE ' "$log")"
if [ -n "$unexpected" ]; then
  grep "^XSTATE" "$log"
  echo "XSTATE FAIL $(echo "$unexpected" | wc -l) unexpected lines from the simulation (see $log):"
  echo "$unexpected" | head -n 10
  exit 1
fi
if [ "$status" -ne 0 ]; then
  grep "^XSTATE" "$log"
  echo "XSTATE FAIL the simulation ended with exit $status (see $log)"
  exit 1
fi
grep "^XSTATE" "$log"
tail -n 1 "$log" | grep -q "^XSTATE PASS"
