#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : four-state check of the control outputs after both resets
# ----------------------------------------------------------------------------
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build="build/verif/xstate"
mkdir -p "$build"

sources=()
for file in rtl/*_pkg.sv; do
  [ -e "$file" ] && sources+=("$file")
done
for file in rtl/*.sv model/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(tests/xstate/rmm_xstate_tb.sv)
printf '%s\n' "${sources[@]}" > "$build/files.f"

tools/four_state_sim.sh "$build/files.f" rmm_xstate_tb > "$build/run.log" 2>&1
grep "^XSTATE" "$build/run.log"
grep -q "^XSTATE PASS" "$build/run.log"
