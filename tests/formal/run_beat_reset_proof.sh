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
for file in rtl/cnb_sequencer.sv rtl/cnb_job_queue.sv rtl/cnb_op_pipeline.sv \
    tests/formal/beat_reset.sby tests/formal/beat_reset_miter.sv; do
  [ -f "$file" ] || fail "$file not found"
done

work=build/formal_beat_reset
mkdir -p "$work"

# INSTRUMENTED COPIES
# The simulation checks expect a legal environment and are blanked, which
# keeps the line numbers of rtl/.
strip_checks() {
  local source=$1 target=$2
  sed -E 's/^\s*assert \(.*\) else \$error\(".*"\);\s*$//' "$source" > "$target"
  if grep -Enw 'assert|assume|cover|\$error|\$fatal' "$target" >&2; then
    fail "$source holds checks the edit does not recognise (listed above)"
  fi
}

strip_checks rtl/cnb_sequencer.sv "$work/cnb_sequencer.sv"
strip_checks rtl/cnb_job_queue.sv "$work/cnb_job_queue.sv"

# The reset value of the group counter is the first load after the loop
# block's reset test, and the job start in IDLE is the first load after that
# state's label.
first_after() {
  awk -v start="$1" -v pattern="$2" \
    'found == 0 && $0 ~ start { found = 1; next }
     found == 1 && $0 ~ pattern { print NR; exit }' "$work/cnb_sequencer.sv"
}

loops=$(grep -n '^  // LOOPS$' "$work/cnb_sequencer.sv" | cut -d: -f1 || true)
[ "$(echo "$loops" | wc -w)" -eq 1 ] || fail "loop block not found exactly once in rtl/cnb_sequencer.sv"
reset_line=$(tail -n +"$loops" "$work/cnb_sequencer.sv" \
  | awk '/^    if \(reset\) begin$/ { inside = 1; next }
         inside && /^    end else begin$/ { exit }
         inside && /^      group <= 5.d0;$/ { print NR; exit }')
[ -n "$reset_line" ] || fail "reset value of group not found in the loop block"
reset_line=$((loops + reset_line - 1))
idle_line=$(first_after "^        IDLE: begin$" "^            group <= 5.d0;$")
[ -n "$idle_line" ] || fail "load of group at the job start not found"
echo "group reset in line $reset_line, load at the job start in line $idle_line of rtl/cnb_sequencer.sv"

# MUTANT AND CONTROL
# The mutant inverts bit 0 of the reset value. The control also removes the
# load at the job start, so that a job starts from the reset value.
sed -e "${reset_line}s/group <= 5'd0;/group <= 5'd1;/" \
    -e 's/^module cnb_sequencer (/module cnb_sequencer_mutant (/' \
    "$work/cnb_sequencer.sv" > "$work/cnb_sequencer_mutant.sv"
sed -e "${idle_line}s/group <= 5'd0;//" \
    "$work/cnb_sequencer_mutant.sv" > "$work/cnb_sequencer_control.sv"

changed_lines() {
  diff "$1" "$2" | grep -c '^[<>]' || true
}
[ "$(changed_lines "$work/cnb_sequencer.sv" "$work/cnb_sequencer_mutant.sv")" -eq 4 ] \
  || fail "mutant copy differs from the original in other than its name and one line"
[ "$(changed_lines "$work/cnb_sequencer_mutant.sv" "$work/cnb_sequencer_control.sv")" -eq 2 ] \
  || fail "control copy differs from the mutant in other than one line"

# Every output port of the sequencer must be compared.
header=$(sed -n '/^module cnb_sequencer (/,/^);/p' rtl/cnb_sequencer.sv)
outputs=$(echo "$header" | sed -nE 's/^\s*output\s+logic\s+(\[[^]]*\]\s*)?([a-z_0-9]+),?\s*$/\2/p')
output_lines=$(echo "$header" | grep -c '^\s*output' || true)
[ "$output_lines" -gt 0 ] && [ "$(echo "$outputs" | wc -w)" -eq "$output_lines" ] \
  || fail "output ports of cnb_sequencer not read"
view=$(sed -n '/^  assign view = {$/,/^  };$/p' tests/formal/beat_reset_miter.sv)
for port in $outputs; do
  grep -qwE "${port}(_read)?" <<< "$view" || fail "output $port is not in the view of beat_reset_miter.sv"
done

property_line=$(grep -n 'assert (original_view == mutant_view)' tests/formal/beat_reset_miter.sv | cut -d: -f1 || true)
[ "$(echo "$property_line" | wc -w)" -eq 1 ] || fail "property not found exactly once in beat_reset_miter.sv"

# PROOF AND CONTROL
# The runs go in parallel, one solver each, as far as the FORMAL_JOBS slots
# allow. The sby time-outs are in the .sby file. The outer limit is 2 minutes
# above the longest of them, so only a hung front end or trace replay meets it.
sby_limit=$(sed -nE 's/^([a-z_~]+: )?timeout ([0-9]+)$/\2/p' tests/formal/beat_reset.sby | sort -n | tail -n 1)
[ -n "$sby_limit" ] || fail "no time-out found in tests/formal/beat_reset.sby"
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
  with_slot timeout -k 10 "$outer_limit" sby -f -j 1 -d "$work/$task" tests/formal/beat_reset.sby "$task" \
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
  echo "FORMAL FAIL: group reset miter did not pass (status $proof_status, exit code $proof_rc)" >&2
  errors=$((errors + 1))
fi

# The control must fail on the miter's assertion, named by the trace replay.
if [ "$control_rc" -ne 2 ] || [ "$control_status" != FAIL ] \
    || ! grep -q "failed assertion .* at beat_reset_miter.sv:$property_line\..* steps\? [0-9]" "$work/control.log"; then
  echo "FORMAL FAIL: control without the load at the job start did not fail on the miter (status $control_status, exit code $control_rc)" >&2
  errors=$((errors + 1))
fi

[ "$errors" -eq 0 ] || exit 1
echo "FORMAL PASS: the group reset mutant changes no sequencer output, the control without the job start load is refuted"
