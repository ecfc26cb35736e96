#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/formers}
rtl=$root/rtl
models=$root/tests/models
unit=$root/tests/unit
passed=0
failed=0

mkdir -p "$build"

# The benches build their stimulus in loops over groups and vectors. Verilator
# unrolls those by default into some 50 MB of C++, so unrolling is turned off.
compile() {
  local name=$1 dir=$2
  shift 2
  rm -rf "$dir"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 \
    --top-module "$name" -Mdir "$dir" -o "$name" "$@" \
    > "$dir.build.log" 2>&1
}

bench() {
  local name=$1
  shift
  if compile "$name" "$build/$name" "$@"; then
    return 0
  fi
  echo "FAILED  $name (build, see $build/$name.build.log)"
  tail -n 5 "$build/$name.build.log"
  failed=$((failed + 1))
  return 1
}

run() {
  local name=$1
  if "$build/$name/$name" > "$build/$name.log" 2>&1 && grep -q "^PASS $name\$" "$build/$name.log"; then
    echo "passed  $name"
    passed=$((passed + 1))
  else
    echo "FAILED  $name (see $build/$name.log)"
    tail -n 5 "$build/$name.log"
    failed=$((failed + 1))
  fi
}

# A planted error in the bench's own reference must make the comparison fail.
run_planted() {
  local name=$1
  local plant=$2
  local pattern=$3
  local log=$build/${name}_$plant.log
  if ! "$build/$name/$name" "+$plant" > "$log" 2>&1 && grep -q "^FAIL $name" "$log" && grep -q "$pattern" "$log"; then
    echo "passed  ${name}_$plant (the bench fails as it must)"
    passed=$((passed + 1))
  else
    echo "FAILED  ${name}_$plant (expected a failure matching '$pattern', see $log)"
    failed=$((failed + 1))
  fi
}

# BEAT FORMER
if bench tb_beat_former "$unit/tb_beat_former.sv" "$rtl/cnb_beat_former.sv" \
    "$rtl/cnb_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.v"; then
  run tb_beat_former
  run_planted tb_beat_former plant_held_position "group [0-9]* of vector .* lane 0: .*, expected"
fi

# WORD FORMER
if bench tb_result_beat "$unit/tb_result_beat.sv" "$rtl/cnb_result_beat.sv" \
    "$rtl/cnb_clock_gate.sv" "$models/ICGx1_ASAP7_75t_L.v"; then
  run tb_result_beat
  run_planted tb_result_beat plant_spill_swap "^ERROR .*: word [0-9]*: .*, expected"
fi

# PLANTED RTL FAULTS
# Each patch from tests/faults/ goes on a copy of rtl/, and the bench built on
# that copy must fail with an error of the kind the fault should give.
fault() {
  local name=$1 top=$2 pattern=$3
  shift 3
  local dir=$build/faults/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$rtl" "$dir/rtl"
  if ! patch -s -F 0 -d "$dir" -p1 --no-backup-if-mismatch < "$root/tests/faults/$name.patch"; then
    echo "FAILED  fault $name (tests/faults/$name.patch does not apply to rtl/)"
    failed=$((failed + 1))
    return
  fi
  if diff -rq "$rtl" "$dir/rtl" > /dev/null; then
    echo "FAILED  fault $name (tests/faults/$name.patch changed nothing)"
    failed=$((failed + 1))
    return
  fi
  local sources=()
  for module in "$@"; do
    sources+=("$dir/rtl/$module.sv")
  done
  if ! compile "$top" "$dir/obj" "$unit/$top.sv" "${sources[@]}" "$models/ICGx1_ASAP7_75t_L.v"; then
    echo "FAILED  fault $name (build, see $dir/obj.build.log)"
    failed=$((failed + 1))
    return
  fi
  if ! "$dir/obj/$top" > "$dir/run.log" 2>&1 && grep -q "^FAIL $top" "$dir/run.log" && grep -q "$pattern" "$dir/run.log"; then
    echo "passed  fault $name ($top fails: $(grep -m 1 "$pattern" "$dir/run.log" | cut -c 1-110))"
    passed=$((passed + 1))
  else
    echo "FAILED  fault $name ($top did not fail with an error matching '$pattern', see $dir/run.log)"
    failed=$((failed + 1))
  fi
}

fault former_one_held_position2 tb_beat_former "group [0-9]* of vector .* lane 0: .*, expected" \
  cnb_beat_former cnb_clock_gate
fault former_held_every_slot tb_beat_former "SLOTS=4: tail of slot [0-9]*: .*, expected" cnb_beat_former cnb_clock_gate
fault former_tail_position2 tb_beat_former "tail of slot [0-9]*: .*, expected" cnb_beat_former cnb_clock_gate
fault result_spill_high_lane1 tb_result_beat "ERROR .*: word [0-9]*: .*, expected" cnb_result_beat cnb_clock_gate
fault result_three_spill_high tb_result_beat "ERROR .*: word [0-9]*: .*, expected" cnb_result_beat cnb_clock_gate
fault result_slot2_no_pattern tb_result_beat "ERROR .*: restart pattern word: .*, expected" cnb_result_beat cnb_clock_gate

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
