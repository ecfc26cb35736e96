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
command -v patch > /dev/null || fail "patch not found on PATH"
for file in rtl/cnb_sequencer.sv rtl/cnb_job_queue.sv rtl/cnb_op_pipeline.sv rtl/cnb_coef_round.sv \
    rtl/cnb_round_sat.sv rtl/cnb_rsqrt.sv rtl/cnb_rsqrt_seed.sv rtl/cnb_prefix_add.sv \
    rtl/cnb_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.v tests/formal/norm_lead.sby \
    tests/formal/norm_lead_check.sv tests/formal/norm_lead_bit2.patch; do
  [ -f "$file" ] || fail "$file not found"
done

work=build/formal_norm_lead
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
strip_checks rtl/cnb_rsqrt.sv "$work/cnb_rsqrt.sv"

changed_lines() {
  diff "$1" "$2" | grep -c '^[<>]' || true
}

# MUTANT
# The tool inverts bit 2 of the register's D input, which carries the reset
# value, the loaded value and the held value alike. The patch does the same in
# all three branches, so the held value toggles bit 2 on every edge.
rm -rf "$work/mutant"
mkdir -p "$work/mutant/rtl"
cp rtl/cnb_coef_round.sv "$work/mutant/rtl/"
patch -s -F 0 -d "$work/mutant" -p1 --no-backup-if-mismatch < tests/formal/norm_lead_bit2.patch \
  || fail "tests/formal/norm_lead_bit2.patch does not apply to rtl/cnb_coef_round.sv"
if diff -q rtl/cnb_coef_round.sv "$work/mutant/rtl/cnb_coef_round.sv" > /dev/null; then
  fail "tests/formal/norm_lead_bit2.patch changed nothing"
fi
sed 's/^module cnb_coef_round (/module cnb_coef_round_mutant (/' "$work/mutant/rtl/cnb_coef_round.sv" \
  > "$work/cnb_coef_round_mutant.sv"
[ "$(changed_lines "$work/mutant/rtl/cnb_coef_round.sv" "$work/cnb_coef_round_mutant.sv")" -eq 2 ] \
  || fail "module header of cnb_coef_round not found"

# CONTROL COPIES
# The load control keeps bit 2 inverted after the load instead of toggling
# it. Its R Q pass ends after one row, so that the first norm result comes
# about 70 cycles after reset instead of more than 1,100.
hold_line=$(grep -n "^      norm_lead <= norm_lead ^ 6'd4;$" "$work/cnb_coef_round_mutant.sv" | cut -d: -f1 || true)
[ "$(echo "$hold_line" | wc -w)" -eq 1 ] || fail "held value of the mutant not found"
sed "$((hold_line - 1)),${hold_line}d" "$work/cnb_coef_round_mutant.sv" > "$work/cnb_coef_round_load.sv"
[ "$(changed_lines "$work/cnb_coef_round_mutant.sv" "$work/cnb_coef_round_load.sv")" -eq 2 ] \
  || fail "load control differs from the mutant in other than the held value"

row_line=$(grep -n "^              if (row == 6'd63) begin$" "$work/cnb_sequencer.sv" | cut -d: -f1 || true)
[ "$(echo "$row_line" | wc -w)" -eq 1 ] || fail "last row of the R Q pass not found in rtl/cnb_sequencer.sv"
sed "${row_line}s/row == 6'd63/row == 6'd0/" "$work/cnb_sequencer.sv" > "$work/cnb_sequencer_short.sv"
[ "$(changed_lines "$work/cnb_sequencer.sv" "$work/cnb_sequencer_short.sv")" -eq 2 ] \
  || fail "short sequencer differs from the original in other than one line"

# Every output port of the sequencer must be compared.
header=$(sed -n '/^module cnb_sequencer (/,/^);/p' rtl/cnb_sequencer.sv)
outputs=$(echo "$header" | sed -nE 's/^\s*output\s+logic\s+(\[[^]]*\]\s*)?([a-z_0-9]+),?\s*$/\2/p')
output_lines=$(echo "$header" | grep -c '^\s*output' || true)
[ "$output_lines" -gt 0 ] && [ "$(echo "$outputs" | wc -w)" -eq "$output_lines" ] \
  || fail "output ports of cnb_sequencer not read"
view=$(sed -n '/^  assign view = {$/,/^  };$/p' tests/formal/norm_lead_check.sv)
for port in $outputs; do
  grep -qw "$port" <<< "$view" || fail "output $port is not in the sequencer view of norm_lead_check.sv"
done

property_line() {
  local line
  line=$(grep -n "$1" tests/formal/norm_lead_check.sv | cut -d: -f1 || true)
  [ "$(echo "$line" | wc -w)" -eq 1 ] || fail "property '$1' not found exactly once in norm_lead_check.sv"
  echo "$line"
}
read_line=$(property_line 'assert (norm_lead == mutant_lead)')
sequencer_line=$(property_line 'assert (original_view == masked_view)')

# RUNS
# The runs go in parallel, one solver each, as far as the FORMAL_JOBS slots
# allow. The sby time-outs are in the .sby file. The outer limit is 2 minutes
# above the longest of them, so only a hung front end or trace replay meets it.
sby_limit=$(sed -nE 's/^([a-z_~]+: )?timeout ([0-9]+)$/\2/p' tests/formal/norm_lead.sby | sort -n | tail -n 1)
[ -n "$sby_limit" ] || fail "no time-out found in tests/formal/norm_lead.sby"
outer_limit=$((sby_limit + 120))

pids=()
cleanup() {
  for pid in "${pids[@]}"; do
    kill_tree "$pid"
  done
}
trap cleanup EXIT

tasks=(read read_reset read_load sequencer sequencer_control)
for task in "${tasks[@]}"; do
  rm -rf "${work:?}/$task" "$work/$task.log"
done
start=$SECONDS
for task in "${tasks[@]}"; do
  with_slot timeout -k 10 "$outer_limit" sby -f -j 1 -d "$work/$task" tests/formal/norm_lead.sby "$task" \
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
  grep -h "summary: engine_0\|summary: .*failed assertion" "$work/$task.log" || true
done

# VERDICT
errors=0

# Both proofs must be a PASS from the PDR engine.
for task in read sequencer; do
  if [ "${rc[$task]}" -ne 0 ] || [ "${status[$task]}" != PASS ] \
      || ! grep -q "engine_0 (abc \([a-z]*; \)*pdr\( -l\)\?) returned PASS" "$work/$task.log"; then
    echo "FORMAL FAIL: $task proof did not pass (status ${status[$task]}, exit code ${rc[$task]})" >&2
    errors=$((errors + 1))
  fi
done

# Each control must fail on its property, named by the trace replay.
refuted() {
  local task=$1 line=$2
  [ "${rc[$task]}" -eq 2 ] && [ "${status[$task]}" = FAIL ] \
    && grep -q "failed assertion .* at norm_lead_check.sv:$line\..* steps\? [0-9]" "$work/$task.log"
}
if ! refuted read_reset "$read_line"; then
  echo "FORMAL FAIL: gate without reset did not fail on the read property (status ${status[read_reset]}, exit code ${rc[read_reset]})" >&2
  errors=$((errors + 1))
fi
if ! refuted read_load "$read_line"; then
  echo "FORMAL FAIL: bit 2 held inverted did not fail on the read property (status ${status[read_load]}, exit code ${rc[read_load]})" >&2
  errors=$((errors + 1))
fi
if ! refuted sequencer_control "$sequencer_line"; then
  echo "FORMAL FAIL: norm lead free in every cycle did not fail on the sequencer miter (status ${status[sequencer_control]}, exit code ${rc[sequencer_control]})" >&2
  errors=$((errors + 1))
fi

[ "$errors" -eq 0 ] || exit 1
echo "FORMAL PASS: the norm_lead bit 2 mutant changes no value that the sequencer reads, all three controls refuted"
