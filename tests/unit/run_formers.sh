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
  local name=$1
  shift
  rm -rf "$build/$name"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 1 \
    --top-module "$name" -Mdir "$build/$name" -o "$name" "$@" \
    > "$build/$name.build.log" 2>&1
}

bench() {
  local name=$1
  shift
  if compile "$name" "$@"; then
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
