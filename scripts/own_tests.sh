#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# own_tests.sh : the project's own simulation checks
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

log_dir=build/own_tests
mkdir -p "$log_dir"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each runner exits 0 only when its check holds; the X-model run holds when
# the testbench fails on a macro model without read-data hold.
checks=(
    "xstate  tests/xstate/run.sh"
    "latency tests/latency/run.sh"
    "xmodel  tests/xmodel/run.sh"
    "scan    tests/scan/run.sh ${SCAN_NETLIST:-build/rmm/views/rmm.v}"
)

for entry in "${checks[@]}"; do
    name=${entry%% *}
    command=${entry#* }
    if bash $command > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -20 "$log_dir/$name.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
