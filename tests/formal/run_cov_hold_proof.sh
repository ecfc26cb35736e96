#!/usr/bin/env bash
set -Eeuo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "FORMAL FAIL: $*" >&2
  exit 1
}
trap 'fail "command failed in line $LINENO: $BASH_COMMAND"' ERR

command -v sby > /dev/null || fail "sby (SymbiYosys) not found on PATH"
for file in rtl/cnb_stream_in.sv rtl/cnb_sequencer.sv rtl/cnb_job_queue.sv rtl/cnb_op_pipeline.sv \
    rtl/cnb_cov_store.sv tests/formal/cov_hold.sby tests/formal/cov_hold_check.sv tests/formal/cov_hold_store.svh; do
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

property_line=$(grep -n 'assert (cov_read_data == u_cov_store.shadow_read_data)' tests/formal/cov_hold_check.sv \
  | cut -d: -f1 || true)
[ "$(echo "$property_line" | wc -w)" -eq 1 ] || fail "property not found exactly once in cov_hold_check.sv"

# PROOF AND CONTROL
# Both runs go in parallel, one process each. The sby time-out is in the
# .sby file, the outer limit only catches a hung front end.
pids=()
cleanup() {
  for pid in "${pids[@]}"; do
    kill "$pid" 2> /dev/null || true
  done
}
trap cleanup EXIT

rm -rf "$work/proof" "$work/control"
start=$SECONDS
for task in proof control; do
  timeout -k 10 200 sby -f -j 1 -d "$work/$task" tests/formal/cov_hold.sby "$task" \
    > "$work/$task.log" 2>&1 &
  pids+=($!)
done

proof_rc=0
wait "${pids[0]}" || proof_rc=$?
control_rc=0
wait "${pids[1]}" || control_rc=$?
pids=()
echo "sby runs took $((SECONDS - start)) s (logs in $work/proof.log and $work/control.log)"

status_of() {
  if [ -f "$work/$1/status" ]; then
    cut -d' ' -f1 "$work/$1/status"
  else
    echo "NONE"
  fi
}
proof_status=$(status_of proof)
control_status=$(status_of control)
grep -h "summary:" "$work/proof.log" "$work/control.log" || true

# VERDICT
errors=0

# The proof must be a PASS from the PDR engine.
if [ "$proof_rc" -ne 0 ] || [ "$proof_status" != PASS ] \
    || ! grep -q "engine_0 (abc pdr) returned PASS" "$work/proof.log"; then
  echo "FORMAL FAIL: held covariance proof did not pass (status $proof_status, exit code $proof_rc)" >&2
  errors=$((errors + 1))
fi

# The control must fail on the property itself, not on a lemma.
if [ "$control_rc" -ne 2 ] || [ "$control_status" != FAIL ] \
    || ! grep -q "failed assertion .* at cov_hold_check.sv:$property_line\..* step [0-9]" "$work/control.log"; then
  echo "FORMAL FAIL: every-cycle control did not fail on the property (status $control_status, exit code $control_rc)" >&2
  errors=$((errors + 1))
fi

[ "$errors" -eq 0 ] || exit 1
echo "FORMAL PASS: no held covariance capture value reaches a lane, every-cycle control refuted"
