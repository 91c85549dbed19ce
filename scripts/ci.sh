#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks with a pass and fail count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# Each step runs with its log in build/ci; a step passes only on exit 0 and,
# where a pattern is given, only when its log holds that pattern.
step() {
    local name=$1 pattern=$2
    shift 2
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1 && { [ -z "$pattern" ] || grep -Eq "$pattern" "$log_dir/$name.log"; }; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "$log_dir/$name.log"
    fi
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
step tools "" make tools-check

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step signoff_function "^SIGNOFF (PARTIAL|OPEN|PASS)" \
    signoff run signoff/rmm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The ECO's bench runs on the patched copy of the RTL and bench.
step eco_function "^SIGNOFF (PARTIAL|OPEN|PASS)" \
    bash -c "make eco-sources && signoff run signoff/rmm_eco.toml --only lock,design,bench --out build/signoff/ci_eco_function"

# ----------------------------------------------------------------------------
# Flow at full size through detailed routing
# ----------------------------------------------------------------------------
step synthesis "" make synth
step layout "" make final handoff
step route_check "ROUTE CHECK PASS" make route-check
step layout_check "" make layout-check density clock-report-final layout-check-fault vt-mix-cases readback-cases excerpts-cases
step early "^SIGNOFF PARTIAL" make early
step equivalence "" make equiv-final
step own_tests "^[0-9]+ passed, 0 failed" make own-tests

# ----------------------------------------------------------------------------
# ECO of release 1.1 on the released layout
# ----------------------------------------------------------------------------
step eco_layout "" make eco-views
step eco_equivalence "" make eco-equiv

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
