#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove.sh : grade's reduction unit against release 1.1
# ----------------------------------------------------------------------------
# Usage: prove.sh plain|latch GOLD_RTL GATE_RTL WORK_DIR POINTS
# Exit 1 means points were left unproven. Exit 2 means the proof could not
# run, its log could not be read, or it did not have exactly POINTS points.
set -u -o pipefail

variant=${1:-}
gold_rtl=${2:-}
gate_rtl=${3:-}
work=${4:-}
points=${5:-}
timeout_s=${GR1_TIMEOUT:-300}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "${work:-gr1}: $*" >&2
  exit 2
}

case $variant in
  plain) script=$here/equiv.ys cell=$here/icg_abstract.sv ;;
  latch) script=$here/equiv_latch.ys cell=$root/model/ICGx2_ASAP7_75t_L.sv ;;
  *) fail "variant $variant is neither plain nor latch" ;;
esac

# The work folder is emptied first, so it must lie under build/
[[ $work == build/?* && $work != *..* ]] || fail "work folder must be under build/"
[[ $points =~ ^[0-9]+$ ]] || fail "expected point count missing"
command -v yosys > /dev/null || fail "yosys not found"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for file in "$gold_rtl/rmm_reduce.sv" "$gold_rtl/rmm_clock_gate.sv" \
            "$gate_rtl/rmm_reduce.sv" "$gate_rtl/rmm_clock_gate.sv" "$script" "$cell"; do
  [[ -f $file ]] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp "$gold_rtl/rmm_reduce.sv" "$gold_rtl/rmm_clock_gate.sv" "$work/gold/"
cp "$gate_rtl/rmm_reduce.sv" "$gate_rtl/rmm_clock_gate.sv" "$work/gate/"
cp "$cell" "$work/cell.sv"
cp "$script" "$work/proof.ys"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# abc can hang where TMPDIR is long
start=$(date +%s.%N)
(cd "$work" && TMPDIR=/tmp timeout --kill-after=10 "$timeout_s" yosys -q -l proof.log proof.ys > yosys.out 2>&1)
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
log=$work/proof.log

[[ $status -ne 124 && $status -ne 137 ]] || fail "timed out after $timeout_s s"
[[ -s $log ]] || fail "no log ($log), exit $status"

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Points are made on signals of the same name, so a register renamed or
# added on one side would drop out of the proof unseen.
for side in gold gate; do
  [[ -s $work/registers_$side.txt ]] || fail "no register list for $side"
  sort "$work/registers_$side.txt" > "$work/registers_$side.sorted"
done
cmp -s "$work/registers_gold.sorted" "$work/registers_gate.sorted" \
  || fail "register names differ: $(diff "$work/registers_gold.sorted" "$work/registers_gate.sorted" | grep '^[<>]' | tr '\n' ' ')"
registers=$(wc -l < "$work/registers_gold.sorted")

[[ -s $work/points.txt ]] || fail "no point list"
missing=$(sed 's#^rmm_reduce/##' "$work/registers_gold.sorted" | comm -23 - <(sed 's#^equiv/##' "$work/points.txt" | sort))
[[ -z $missing ]] || fail "registers without a point: $(echo $missing)"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
total_lines=$(grep -cE '^Found [0-9]+ \$equiv cells in equiv:$' "$log")
split_lines=$(grep -cE '^  Of those cells [0-9]+ are proven and [0-9]+ are unproven\.$' "$log")
[[ $total_lines -eq 1 && $split_lines -eq 1 ]] || fail "point counts not found once in $log, exit $status"

total=$(sed -nE 's/^Found ([0-9]+) \$equiv cells in equiv:$/\1/p' "$log")
read -r proven unproven < <(sed -nE 's/^  Of those cells ([0-9]+) are proven and ([0-9]+) are unproven\.$/\1 \2/p' "$log")
[[ $((proven + unproven)) -eq $total ]] || fail "$proven proven and $unproven unproven do not add to $total"
[[ $total -eq $points ]] || fail "$total points where $points are expected"

errors=$(grep -c '^ERROR' "$log")
summary="$work: $proven of $total points proved, $registers registers matched, $seconds s"

if [[ $status -eq 0 && $unproven -eq 0 && $errors -eq 0 ]] && grep -qx '  Equivalence successfully proven!' "$log"; then
  echo "$summary"
  exit 0
fi

# A failed proof must end on the assertion of the unproven points alone
assert_line="ERROR: Found $unproven unproven \$equiv cells in 'equiv_status -assert'."
if [[ $status -ne 0 && $unproven -gt 0 && $errors -eq 1 ]] && grep -qxF "$assert_line" "$log"; then
  names=$(sed -nE 's/^  Unproven \$equiv [^:]+:[^:]+:[^:]+: \\(.*)_gold( \[[0-9]+\])? \\.*$/\1/p' "$log" | sort -u | tr '\n' ' ')
  echo "$summary, unproven: ${names% }"
  exit 1
fi

fail "unexpected end, exit $status, $errors error lines, see $log"
