#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : four-state check of the result stream's ready
# ----------------------------------------------------------------------------
# usage: RTL_DIR=DIR run.sh --expect unknown|known [--known-with-x] [--build DIR]
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

expect=""
known_with_x=0
build="build/verif/xstate_ready"
while [ $# -gt 0 ]; do
  case "$1" in
    --expect)       expect="${2:-}"; shift 2 ;;
    --known-with-x) known_with_x=1; shift ;;
    --build)        build="${2:-}"; shift 2 ;;
    *)              echo "XREADY FAIL unknown option $1"; exit 2 ;;
  esac
done
if [ "$expect" != unknown ] && [ "$expect" != known ]; then
  echo "XREADY FAIL --expect takes unknown or known"
  exit 2
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
rtl_dir="${RTL_DIR:-rtl}"
if [ ! -f "$rtl_dir/rmm_reduce.sv" ]; then
  echo "XREADY FAIL no RTL in $rtl_dir"
  exit 2
fi
mkdir -p "$build"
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
sources+=(tests/xstate_ready/rmm_xstate_ready_tb.sv)
printf '%s\n' "${sources[@]}" > "$build/files.f"

# ----------------------------------------------------------------------------
# Log reading
# ----------------------------------------------------------------------------
# Every line must be one the testbench writes, and the last its end line. A
# simulator message, such as an assertion, a compile error or a warning,
# makes the log unreadable and fails the check.
registers="commit_entry commit_index select_entry select_index"
others="occupied entry_release m_res_tvalid m_res_tlast m_res_tdata s_det_tready s_map_tready"
watched="$registers $others"

bit='[01xz]'
line_formats=(
  "^XREADY CASE (known|unknown) window (on|off)$"
  "^XREADY TRACE cycle [0-9]+ ready $bit valid $bit match $bit commit $bit $bit{6} select $bit $bit{6}$"
  "^XREADY KNOWN [a-z_]+$"
  "^XREADY UNKNOWN [a-z_]+ from cycle [0-9]+$"
  "^XREADY WINDOW from cycle [0-9]+, [0-9]+ cycles with valid high and a beat at the commit point$"
  "^XREADY TRAFFIC map words [0-9]+ detections [0-9]+ beats [0-9]+ passes [0-9]+ of [0-9]+$"
  "^XREADY READY low [0-9]+ high [0-9]+ unknown [0-9]+ cycles, [0-9]+ beats held back, [0-9]+ cycles with both entries held$"
  "^XREADY ERROR .+$"
  "^XREADY END cycle [0-9]+ errors [0-9]+$"
)

# read_log LOG STATUS: 0 when the log reads completely, else 2
read_log() {
  local log="$1"
  local status="$2"
  local pattern
  local unparsed
  local name
  if [ ! -s "$log" ]; then
    echo "XREADY FAIL the simulation wrote nothing (exit $status, see $log)"
    return 2
  fi
  unparsed="$(cat "$log")"
  for pattern in "${line_formats[@]}"; do
    unparsed="$(printf '%s\n' "$unparsed" | grep -Ev -- "$pattern")"
  done
  if [ -n "$unparsed" ]; then
    echo "XREADY FAIL $(printf '%s\n' "$unparsed" | wc -l) lines not understood (see $log):"
    printf '%s\n' "$unparsed" | head -n 10
    return 2
  fi
  if [ "$status" -ne 0 ]; then
    echo "XREADY FAIL the simulation ended with exit $status (see $log)"
    return 2
  fi
  if ! tail -n 1 "$log" | grep -Eq "^XREADY END "; then
    echo "XREADY FAIL the log does not end with the testbench's end line (see $log)"
    return 2
  fi
  for name in $watched; do
    if [ "$(grep -Ec "^XREADY (KNOWN $name|UNKNOWN $name from)" "$log")" -ne 1 ]; then
      echo "XREADY FAIL no single result for $name (see $log)"
      return 2
    fi
  done
  for pattern in "^XREADY CASE " "^XREADY TRAFFIC " "^XREADY READY "; do
    if [ "$(grep -c "$pattern" "$log")" -ne 1 ]; then
      echo "XREADY FAIL no single line '${pattern#^}' (see $log)"
      return 2
    fi
  done
  return 0
}

# unknown_names LOG [NAMES]: the listed signals that went unknown, with cycles
unknown_names() {
  local log="$1"
  local names="${2:-$watched}"
  local name
  local cycle
  local found=""
  for name in $names; do
    cycle="$(sed -nE "s/^XREADY UNKNOWN $name from cycle ([0-9]+)$/\1/p" "$log")"
    [ -n "$cycle" ] && found="$found${found:+, }$name from cycle $cycle"
  done
  echo "$found"
}

# simulate LOG PLUSARGS...: the simulator's exit status
simulate() {
  local log="$1"
  shift
  tools/four_state_sim.sh "$build/files.f" rmm_xstate_ready_tb "$@" > "$log" 2>&1
  echo $?
}

result=0

# ----------------------------------------------------------------------------
# Known ready
# ----------------------------------------------------------------------------
# Ready is unknown while the core reset is low, and 0 or 1 at every edge
# from its release on. Nothing watched may go unknown, and every pass must
# leave whole.
log="$build/known.log"
plusargs=(+case=known)
[ "$known_with_x" -eq 1 ] && plusargs+=(+x_window)
status="$(simulate "$log" "${plusargs[@]}")"
read_log "$log" "$status" || exit 2
grep "^XREADY" "$log"
unknown="$(unknown_names "$log")"
traffic="$(sed -nE 's/^XREADY TRAFFIC .* passes ([0-9]+) of ([0-9]+)$/\1 \2/p' "$log")"
errors="$(sed -nE 's/^XREADY END cycle [0-9]+ errors ([0-9]+)$/\1/p' "$log")"
cycles="$(sed -nE 's/^XREADY END cycle ([0-9]+) .*/\1/p' "$log")"
if [ -n "$unknown" ]; then
  echo "XREADY known ready: FAIL, unknown with a known ready expected: $unknown"
  result=1
elif [ "${traffic% *}" -eq 0 ] || [ "${traffic% *}" -ne "${traffic#* }" ] || [ "$errors" -ne 0 ]; then
  echo "XREADY known ready: FAIL, passes sent ${traffic% *} of ${traffic#* }, $errors errors"
  result=1
else
  echo "XREADY known ready: PASS, commit and select registers and stream outputs known in $cycles cycles, ${traffic% *} passes sent"
fi

# ----------------------------------------------------------------------------
# Unknown ready
# ----------------------------------------------------------------------------
# Ready is 1 but unknown for three cycles while valid is high and a beat
# waits at the commit point. Whether the commit and select registers go
# unknown is compared with --expect.
log="$build/unknown.log"
status="$(simulate "$log" +case=unknown)"
read_log "$log" "$status" || exit 2
grep "^XREADY" "$log"
hits="$(sed -nE 's/^XREADY WINDOW from cycle [0-9]+, ([0-9]+) cycles .*/\1/p' "$log")"
errors="$(sed -nE 's/^XREADY END cycle [0-9]+ errors ([0-9]+)$/\1/p' "$log")"
unknown="$(unknown_names "$log" "$registers")"
spread="$(unknown_names "$log" "$others")"
observed=known
[ -n "$unknown" ] && observed=unknown
if [ -z "$hits" ] || [ "$hits" -eq 0 ]; then
  echo "XREADY unknown ready: FAIL, the X window never met valid high with a beat at the commit point"
  result=1
elif [ "$errors" -ne 0 ]; then
  echo "XREADY unknown ready: FAIL, $errors errors in the passes"
  result=1
elif [ "$observed" != "$expect" ]; then
  echo "XREADY unknown ready: FAIL, commit and select registers $observed where $expect was expected${unknown:+ ($unknown)}"
  result=1
else
  echo "XREADY unknown ready: PASS, commit and select registers $observed as expected${unknown:+ ($unknown)}"
fi
echo "XREADY unknown ready: other signals unknown: ${spread:-none}"

if [ "$result" -eq 0 ]; then
  echo "XREADY PASS on $rtl_dir"
else
  echo "XREADY FAIL on $rtl_dir"
fi
exit "$result"
