#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks with a pass and fail count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
results=$log_dir/results
: > "$results"

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# Each step runs with its log in build/ci; a step passes only on exit 0 and,
# where a pattern is given, only when its log holds that pattern. Results go
# to one file, which the steps of the grade write from their own process.
step() {
    local name=$1 pattern=$2
    shift 2
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1 && { [ -z "$pattern" ] || grep -Eq "$pattern" "$log_dir/$name.log"; }; then
        echo "PASS $name" >> "$results"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "$log_dir/$name.log"
    fi
}

# The 1.6 GHz grade: its function, its flow through detailed routing and the
# views, its early check, its equivalence proof and its own checks. It reads
# the release's layout after scan stitching, and runs beside the release's
# flow from then on.
grade_steps() {
    step grade_function "^SIGNOFF (PARTIAL|OPEN|PASS)" \
        signoff run signoff/rmm_1600.toml --only lock,design,bench --out build/signoff/ci_grade_function
    step grade_layout "ROUTE CHECK PASS" make grade-final grade-checks
    step grade_early "^SIGNOFF PARTIAL" make grade-early
    step grade_equivalence "" make grade-equiv
    step grade_own_tests "^[0-9]+ passed, 0 failed" make grade-own-tests
    step grade_cases "" make path-classes-cases compare-pins-cases
    step grade_review "" make gr1-proof-cases grade-xstate-ready eco-xstate-ready xstate-ready-cases
}

# The 1.6 GHz grade in the compact outline: its function, its flow through
# detailed routing with the spare cells and the views, its early check, its
# equivalence proof and its own checks. It reads the compact base's layout
# after scan stitching, and runs beside the compact derivative from then on.
# Release 1.6's metal ECO follows on its routed layout: the patched bench,
# the ECO stage with its timing stop and compare, the proof of its netlist,
# the change's cases and the layout checks. The stream compare of the masks
# takes minutes and is left to make signoff.
compact_grade_steps() {
    step compact_grade_function "^SIGNOFF (PARTIAL|OPEN|PASS)" \
        signoff run signoff/rmm_compact_1600.toml --only lock,design,bench --out build/signoff/ci_compact_grade_function
    step compact_grade_layout "SPARES PASS" make compact-grade-final compact-grade-checks
    step compact_grade_early "^SIGNOFF PARTIAL" make compact-grade-early
    step compact_grade_equivalence "" make compact-grade-equiv
    step compact_grade_own_tests "^[0-9]+ passed, 0 failed" make compact-grade-own-tests
    step compact_grade_cases "" make port-padding-cases
    step compact_grade_eco_function "^SIGNOFF (PARTIAL|OPEN|PASS)" \
        bash -c "make compact-grade-eco-sources && signoff run signoff/rmm_compact_1600_eco.toml --only lock,design,bench --out build/signoff/ci_compact_grade_eco_function"
    step compact_grade_eco_layout "^compare: PASS" make compact-grade-eco-views
    step compact_grade_eco_equivalence "" make compact-grade-eco-equiv
    step compact_grade_eco_own_tests "^[0-9]+ passed, 0 failed" make compact-grade-eco-own-tests
    step compact_grade_eco_checks "SPARES PASS" make compact-grade-eco-checks compact-grade-eco-timing
    step compact_grade_eco_cases "" make metal-eco-timing-cases slack-moves-cases port-models-cases eco-report-cases
}

# The compact derivative: its function, its flow through detailed routing
# with the spare cells and the views, its early check, its equivalence proof
# and its own checks, beside the grade's. Release 1.4's metal ECO follows on
# its routed base: the patched bench, the ECO stage with its compare of the
# held masks, the proof of its netlist and the change's cases on it.
compact_steps() {
    step compact_function "^SIGNOFF (PARTIAL|OPEN|PASS)" \
        signoff run signoff/rmm_compact.toml --only lock,design,bench --out build/signoff/ci_compact_function
    step compact_eco_function "^SIGNOFF (PARTIAL|OPEN|PASS)" \
        bash -c "make compact-eco-sources && signoff run signoff/rmm_compact_eco.toml --only lock,design,bench --out build/signoff/ci_compact_eco_function"
    step compact_stitch "" make compact-grade-pins
    compact_grade_steps &
    local compact_grade_job=$!
    step compact_layout "SPARES PASS" make compact-final compact-checks
    step compact_grade_derivation "^s_map data" make compact-grade-derivation
    step compact_early "^SIGNOFF PARTIAL" make compact-early
    step compact_equivalence "" make compact-equiv
    step compact_own_tests "^[0-9]+ passed, 0 failed" make compact-own-tests
    step compact_eco_layout "^compare: PASS" make compact-eco-views
    step compact_eco_equivalence "" make compact-eco-equiv
    step compact_eco_own_tests "^[0-9]+ passed, 0 failed" make compact-eco-own-tests
    step compact_cases "" make pin-plan-cases spare-cases spare-map-cases metal-eco-cases metal-eco-stop-cases \
        gds-masks-cases spare-chain-fault
    wait "$compact_grade_job"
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
step stitch "" make build/rmm/3_2_stitch.def

grade_steps &
grade_job=$!
compact_steps &
compact_job=$!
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

wait "$grade_job"
wait "$compact_job"

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo
[ "$failed" -eq 0 ] || echo "failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
