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

work=build/formal_rq_write
mkdir -p "$work"

# INSTRUMENTED COPIES
# The simulation checks are removed because they expect a legal environment.
# With free inputs the job queue overflow check fails within four cycles and
# would decide both runs.
strip_checks() {
  local source=$1 target=$2
  grep -Ev '^\s*assert \(.*\) else \$error\(".*"\);\s*$' "$source" > "$target" || true
  if grep -Enw 'assert|assume|cover|\$error|\$fatal' "$target" >&2; then
    fail "$source holds checks the edit does not recognise (listed above)"
  fi
}

strip_checks rtl/cnb_job_queue.sv "$work/cnb_job_queue.sv"
strip_checks rtl/cnb_sequencer.sv "$work/sequencer_stripped.sv"

last=$(grep -n '^endmodule' "$work/sequencer_stripped.sv" | tail -n 1 | cut -d: -f1 || true)
[ -n "$last" ] || fail "no endmodule line found in rtl/cnb_sequencer.sv"
{
  head -n $((last - 1)) "$work/sequencer_stripped.sv"
  cat tests/formal/rq_write_bypass.svh
  tail -n +"$last" "$work/sequencer_stripped.sv"
} > "$work/cnb_sequencer.sv"

property_line=$(grep -n 'assert (!(rq_write_due' "$work/cnb_sequencer.sv" | cut -d: -f1 || true)
[ "$(echo "$property_line" | wc -w)" -eq 1 ] || fail "property not found exactly once in $work/cnb_sequencer.sv"

# PROOF AND CONTROL
# Both runs go in parallel on two processes each. The sby timeouts are in the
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
  timeout -k 10 200 sby -f -j 2 -d "$work/$task" tests/formal/rq_write_bypass.sby "$task" \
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
  echo "FORMAL FAIL: R Q write proof did not pass (status $proof_status, exit code $proof_rc)" >&2
  errors=$((errors + 1))
fi

# The control widens the window to the twelve cycles after group 20, in which
# the write of the same row's R Q element falls when its row is 4k + 3. It
# must fail on the inserted assertion, which only the replay of the PDR trace
# names, so this also checks the trace.
if [ "$control_rc" -ne 2 ] || [ "$control_status" != FAIL ] \
    || ! grep -q "failed assertion .* at cnb_sequencer.sv:$property_line\..* step [0-9]" "$work/control.log"; then
  echo "FORMAL FAIL: twelve-cycle control did not fail on the property (status $control_status, exit code $control_rc)" >&2
  errors=$((errors + 1))
fi

[ "$errors" -eq 0 ] || exit 1
echo "FORMAL PASS: no R Q write falls in the cycle after group 20 is offered, twelve-cycle control refuted"
