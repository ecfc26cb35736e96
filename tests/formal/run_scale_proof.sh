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

# OPTIONS
sequencer=rtl/cnb_sequencer.sv
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      [ $# -ge 2 ] || fail "--rtl needs a file name"
      sequencer=$2
      shift 2
      ;;
    *)
      fail "unknown argument $1 (usage: $0 [--rtl SEQUENCER_FILE])"
      ;;
  esac
done
[ -f "$sequencer" ] || fail "sequencer source $sequencer not found"
command -v sby > /dev/null || fail "sby (SymbiYosys) not found on PATH"

work=build/formal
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
strip_checks "$sequencer" "$work/sequencer_stripped.sv"

last=$(grep -n '^endmodule' "$work/sequencer_stripped.sv" | tail -n 1 | cut -d: -f1 || true)
[ -n "$last" ] || fail "no endmodule line found in $sequencer"
{
  head -n $((last - 1)) "$work/sequencer_stripped.sv"
  cat tests/formal/scale_accept.svh
  tail -n +"$last" "$work/sequencer_stripped.sv"
} > "$work/cnb_sequencer.sv"

property_line=$(grep -n 'assert (accept)' "$work/cnb_sequencer.sv" | cut -d: -f1 || true)
[ "$(echo "$property_line" | wc -w)" -eq 1 ] || fail "property not found exactly once in $work/cnb_sequencer.sv"

# PROOF AND CONTROL
# The runs go in parallel, one solver each, as far as the FORMAL_JOBS slots
# allow. The sby time-outs are in the .sby file. The outer limit is 2 minutes
# above the longest of them, so only a hung front end or trace replay meets it.
sby_limit=$(sed -nE 's/^([a-z_~]+: )?timeout ([0-9]+)$/\2/p' tests/formal/scale_accept.sby | sort -n | tail -n 1)
[ -n "$sby_limit" ] || fail "no time-out found in tests/formal/scale_accept.sby"
outer_limit=$((sby_limit + 120))

pids=()
cleanup() {
  for pid in "${pids[@]}"; do
    kill_tree "$pid"
  done
}
trap cleanup EXIT

rm -rf "$work/proof" "$work/control" "$work/proof.log" "$work/control.log"
start=$SECONDS
for task in proof control; do
  with_slot timeout -k 10 "$outer_limit" sby -f -j 1 -d "$work/$task" tests/formal/scale_accept.sby "$task" \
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
    || ! grep -q "engine_0 (abc \([a-z]*; \)*pdr -l) returned PASS" "$work/proof.log"; then
  echo "FORMAL FAIL: group 21 proof did not pass (status $proof_status, exit code $proof_rc)" >&2
  errors=$((errors + 1))
fi

# The control must fail on the inserted assertion. The assertion is named
# only by the simulation replay of the PDR trace, so this also checks the trace.
if [ "$control_rc" -ne 2 ] || [ "$control_status" != FAIL ] \
    || ! grep -q "failed assertion .* at cnb_sequencer.sv:$property_line\..* steps\? [0-9]" "$work/control.log"; then
  echo "FORMAL FAIL: group 10 control did not fail on the property (status $control_status, exit code $control_rc)" >&2
  errors=$((errors + 1))
fi

[ "$errors" -eq 0 ] || exit 1
echo "FORMAL PASS: scale pass group 21 always accepted after reset, group 10 control refuted"
