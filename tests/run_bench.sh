#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh : build and run every testbench run
# ----------------------------------------------------------------------------
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="build/verif/bench"
mkdir -p "$build/logs"

runs=(
  "+test=workload"
  "+test=stall +seed=3"
  "+test=apply"
  "+test=params +seed=5"
  "+test=tiles"
  "+test=edges +seed=7"
  "+test=queue"
  "+test=pause +seed=11"
  "+test=random +seed=13"
  "+test=reset_core +seed=17"
  "+test=reset_axil +seed=19"
  "+test=reset_both +seed=23"
)
four_state_run="+test=stall +seed=3"
period="+period_ns=0.6944"

# design and bench sources, packages first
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
sources+=(tb/rmm_model_pkg.sv tb/rmm_tb.sv)
printf '%s\n' "${sources[@]}" > "$build/files.f"

passed=0
failed=0

# Verilator build
if ! verilator --binary --timing -Wno-fatal --top-module rmm_tb -Mdir "$build/obj" \
     --build-jobs 4 -f "$build/files.f" > "$build/logs/build.log" 2>&1; then
  echo "FAIL build (see $build/logs/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# one line per run
run_one() {
  local name="$1"
  local log="$2"
  local rc="$3"
  local seconds="$4"
  local figures
  figures="$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  # the simulators' own closing lines start with a dash
  if [ "$rc" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS $name (${seconds} s) $figures"
    passed=$((passed + 1))
  else
    echo "FAIL $name (${seconds} s) $figures: $(grep -m 1 'BENCH ERROR\|%Error\|BENCH FAIL' "$log")"
    failed=$((failed + 1))
  fi
}

total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed 's/+//g; s/ /,/g')"
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vrmm_tb" $run $period > "$log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f')
  run_one "$name" "$log" "$rc" "$seconds"
done
echo "all Verilator runs: $(echo "$(date +%s.%N) - $total_start" | bc | xargs printf '%.1f') s"

# four-state simulator
name="four-state,$(echo "$four_state_run" | sed 's/+//g; s/ /,/g')"
log="$build/logs/$name.log"
start=$(date +%s.%N)
# shellcheck disable=SC2086
tools/four_state_sim.sh "$build/files.f" rmm_tb $four_state_run $period > "$log" 2>&1
rc=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f')
run_one "$name" "$log" "$rc" "$seconds"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
