#!/usr/bin/env bash
set -Eeuo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "FORMAL FAIL: $*" >&2
  exit 1
}
trap 'fail "command failed in line $LINENO: $BASH_COMMAND"' ERR
source tests/formal/slots.sh

command -v sby > /dev/null || fail "sby (SymbiYosys) not found on PATH"
for file in rtl/cnb_stream_in.sv rtl/cnb_sequencer.sv rtl/cnb_job_queue.sv rtl/cnb_op_pipeline.sv \
    rtl/cnb_cov_store.sv rtl/cnb_beat_former.sv rtl/cnb_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.v \
    tests/formal/cov_hold.sby tests/formal/cov_hold_check.sv tests/formal/cov_hold_store.svh; do
  [ -f "$file" ] || fail "$file not found"
done

work=build/formal_cov_hold
mkdir -p "$work"

# INSTRUMENTED COPIES
# The simulation checks expect a legal environment and are blanked, which
# keeps the line numbers of rtl/. The store's check spans two lines. The
# check that matters here, no bank written and read in one cycle, is proved
# in a stronger form by the check module.
strip_checks() {
  local source=$1 target=$2
  sed -E 's/^\s*assert \(.*\) else \$error\(".*"\);\s*$//' "$source" \
    | awk '/^[[:space:]]*assert \(.*\)[[:space:]]*$/ { held = $0; next }
           held != "" && /^[[:space:]]*else \$error\(.*\);[[:space:]]*$/ { print ""; print ""; held = ""; next }
           held != "" { print held; held = "" }
           { print }' > "$target"
  if grep -Enw 'assert|assume|cover|\$error|\$fatal' "$target" >&2; then
    fail "$source holds checks the edit does not recognise (listed above)"
  fi
}

strip_checks rtl/cnb_sequencer.sv "$work/cnb_sequencer.sv"
strip_checks rtl/cnb_job_queue.sv "$work/cnb_job_queue.sv"
strip_checks rtl/cnb_cov_store.sv "$work/store_stripped.sv"

last=$(grep -n '^endmodule' "$work/store_stripped.sv" | tail -n 1 | cut -d: -f1 || true)
[ -n "$last" ] || fail "no endmodule line found in rtl/cnb_cov_store.sv"
{
  head -n $((last - 1)) "$work/store_stripped.sv"
  cat tests/formal/cov_hold_store.svh
  tail -n +"$last" "$work/store_stripped.sv"
} > "$work/cnb_cov_store.sv"

# GATE MUTANT
# The capture's clock gate is left open, so the capture loads on every edge.
# Only the gate's model tells this copy from the store.
enable_line='    assign capture_clock_enable = read_sampled || reset;'
[ "$(grep -cxF "$enable_line" "$work/cnb_cov_store.sv" || true)" -eq 1 ] \
  || fail "capture clock enable not found exactly once in rtl/cnb_cov_store.sv"
sed "s/^$enable_line\$/    assign capture_clock_enable = 1'b1;/" \
  "$work/cnb_cov_store.sv" > "$work/cnb_cov_store_gate.sv"
[ "$(diff "$work/cnb_cov_store.sv" "$work/cnb_cov_store_gate.sv" | grep -c '^[<>]' || true)" -eq 2 ] \
  || fail "gate mutant differs from the store in other than its enable line"

# STALE GROUP
# The sequencer takes groups 4m + 3, which read no word, with the pattern of
# groups 4m + 1, so the former register takes two positions from a capture
# that holds. The deep control runs this copy.
pattern_line=$(grep -nxF "  assign former_pattern = group_last ? PATTERN_LAST : {1'b0, group_phase};" \
  "$work/cnb_sequencer.sv" | cut -d: -f1 || true)
[ "$(echo "$pattern_line" | wc -w)" -eq 1 ] || fail "former pattern not found exactly once in rtl/cnb_sequencer.sv"
sed "${pattern_line}s/{1'b0, group_phase};/{1'b0, group_phase == 2'd3 ? 2'd1 : group_phase};/" \
  "$work/cnb_sequencer.sv" > "$work/cnb_sequencer_stale.sv"
[ "$(diff "$work/cnb_sequencer.sv" "$work/cnb_sequencer_stale.sv" | grep -c '^[<>]' || true)" -eq 2 ] \
  || fail "stale group copy differs from the sequencer in other than its pattern line"

# HELD ELEMENTS MUTANT
# The former's held elements load on every edge, so they also take the capture
# where it holds. The held element control runs this copy.
held_line='      assign held_clock_enable = word_new || reset;'
[ "$(grep -cxF "$held_line" rtl/cnb_beat_former.sv || true)" -eq 1 ] \
  || fail "held element clock enable of one slot not found exactly once in rtl/cnb_beat_former.sv"
sed "s/^$held_line\$/      assign held_clock_enable = 1'b1;/" \
  rtl/cnb_beat_former.sv > "$work/cnb_beat_former_open.sv"
[ "$(diff rtl/cnb_beat_former.sv "$work/cnb_beat_former_open.sv" | grep -c '^[<>]' || true)" -eq 2 ] \
  || fail "held element mutant differs from the former in other than its enable line"

property_line=$(grep -n 'assert (compared == shadow_compared)' tests/formal/cov_hold_check.sv \
  | cut -d: -f1 || true)
[ "$(echo "$property_line" | wc -w)" -eq 1 ] || fail "property not found exactly once in cov_hold_check.sv"
group_line=$(grep -n 'if (take_group) assert (group_fresh);' tests/formal/cov_hold_check.sv | cut -d: -f1 || true)
[ "$(echo "$group_line" | wc -w)" -eq 1 ] || fail "former register timing not found exactly once in cov_hold_check.sv"
hold_line=$(grep -n 'assert (u_cov_store.captured\[128\*i +: 128\] == u_cov_store.captured_before' \
  tests/formal/cov_hold_check.sv | cut -d: -f1 || true)
[ "$(echo "$hold_line" | wc -w)" -eq 1 ] || fail "hold property not found exactly once in cov_hold_check.sv"

# RUNS
# The runs go in parallel, one solver each, as far as the FORMAL_JOBS slots
# allow. The sby time-outs are in the .sby file. The outer limit is 2 minutes
# above the longest of them, so only a hung front end or trace replay meets it.
sby_limit=$(sed -nE 's/^([a-z_~]+: )?timeout ([0-9]+)$/\2/p' tests/formal/cov_hold.sby | sort -n | tail -n 1)
[ -n "$sby_limit" ] || fail "no time-out found in tests/formal/cov_hold.sby"
outer_limit=$((sby_limit + 120))

pids=()
cleanup() {
  for pid in "${pids[@]}"; do
    kill_tree "$pid"
  done
}
trap cleanup EXIT

tasks=(timing path stale control held hold gate)
for task in "${tasks[@]}"; do
  rm -rf "${work:?}/$task" "$work/$task.log"
done
start=$SECONDS
for task in "${tasks[@]}"; do
  with_slot timeout -k 10 "$outer_limit" sby -f -j 1 -d "$work/$task" tests/formal/cov_hold.sby "$task" \
    > "$work/$task.log" 2>&1 &
  pids+=($!)
done

declare -A rc status
for index in "${!tasks[@]}"; do
  rc[${tasks[$index]}]=0
  wait "${pids[$index]}" || rc[${tasks[$index]}]=$?
done
pids=()
echo "sby runs took $((SECONDS - start)) s (logs in $work)"

status_of() {
  if [ -f "$work/$1/status" ]; then
    cut -d' ' -f1 "$work/$1/status"
  else
    echo "NONE"
  fi
}
for task in "${tasks[@]}"; do
  status[$task]=$(status_of "$task")
  grep -h "summary:" "$work/$task.log" || true
done

# VERDICT
errors=0

# The three proofs must be a PASS from the PDR engine.
for task in timing path hold; do
  if [ "${rc[$task]}" -ne 0 ] || [ "${status[$task]}" != PASS ] \
      || ! grep -q "engine_0 (abc \([a-z]*; \)*pdr -l) returned PASS" "$work/$task.log"; then
    echo "FORMAL FAIL: $task did not pass (status ${status[$task]}, exit code ${rc[$task]})" >&2
    errors=$((errors + 1))
  fi
done

# The every-cycle and held element controls must fail on the property itself,
# not on a lemma, the stale group on the former register's timing and the gate
# mutant on the hold property.
refuted() {
  local task=$1 line=$2
  [ "${rc[$task]}" -eq 2 ] && [ "${status[$task]}" = FAIL ] \
    && grep -q "failed assertion .* at cov_hold_check.sv:$line\..* steps\? [0-9]" "$work/$task.log"
}
if ! refuted control "$property_line"; then
  echo "FORMAL FAIL: every-cycle control did not fail on the property (status ${status[control]}, exit code ${rc[control]})" >&2
  errors=$((errors + 1))
fi
if ! refuted stale "$group_line"; then
  echo "FORMAL FAIL: stale group control did not fail on the former register's timing (status ${status[stale]}, exit code ${rc[stale]})" >&2
  errors=$((errors + 1))
fi
if ! refuted held "$property_line"; then
  echo "FORMAL FAIL: held elements loaded on every edge did not fail on the property (status ${status[held]}, exit code ${rc[held]})" >&2
  errors=$((errors + 1))
fi
if ! refuted gate "$hold_line"; then
  echo "FORMAL FAIL: capture gate left open did not fail on the hold property (status ${status[gate]}, exit code ${rc[gate]})" >&2
  errors=$((errors + 1))
fi

[ "$errors" -eq 0 ] || exit 1
echo "FORMAL PASS: no held covariance capture value reaches a lane and the gated captures hold, every-cycle, stale group and open held element controls and open capture gate refuted"
