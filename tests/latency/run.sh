#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : FIFO-entry to accumulator latency check
# ----------------------------------------------------------------------------
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build="build/verif/latency"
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
sources+=(tb/rmm_model_pkg.sv tests/latency/rmm_latency_tb.sv)

if ! verilator --binary --timing -Wno-fatal --top-module rmm_latency_tb -Mdir "$build/obj" \
     --build-jobs 4 "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL: build (see $build/build.log)"
  exit 1
fi
"$build/obj/Vrmm_latency_tb" > "$build/run.log" 2>&1
grep "^LATENCY" "$build/run.log"
grep -q "^LATENCY PASS" "$build/run.log"
