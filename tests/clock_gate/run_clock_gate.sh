#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/clock_gate}
cd "$root"

fail() {
  echo "CLOCK GATE FAIL: $*" >&2
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found on PATH"
command -v patch > /dev/null || fail "patch not found on PATH"

# VARIANTS
# Each mutant is a patch on a copy of rtl/. The lane 0 mutant ties the test
# enable of that lane's gate cell to 1, which is what the mutant of the cell's
# SE pin in cnb_clock_gate does for that one instance.
variants=(rtl lane0_test_enable lane_enable_busy)

prepare() {
  local name=$1 dir=$build/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ "$name" != rtl ]; then
    patch -s -F 0 -d "$dir" -p1 --no-backup-if-mismatch < "tests/clock_gate/$name.patch" \
      || fail "tests/clock_gate/$name.patch does not apply to rtl/"
    if diff -rq rtl "$dir/rtl" > /dev/null; then
      fail "tests/clock_gate/$name.patch changed nothing"
    fi
  fi
}

# The C++ build runs without optimization, which takes a quarter of the
# time. The run is short.
compile() {
  local dir=$build/$1
  verilator --binary --timing --assert -Wno-fatal -j 4 --top-module clock_gate_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$dir/obj" -o clock_gate_tb \
    tests/clock_gate/clock_gate_tb.sv "$dir"/rtl/*.sv tests/models/*.v > "$dir/build.log" 2>&1
}

# RUNS
declare -A verdict
for name in "${variants[@]}"; do
  prepare "$name"
  if ! compile "$name"; then
    tail -n 20 "$build/$name/build.log"
    fail "build of $name failed (see $build/$name/build.log)"
  fi
  timeout 120 "$build/$name/obj/clock_gate_tb" +verilator+quiet > "$build/$name/run.log" 2>&1
  last=$(tail -n 1 "$build/$name/run.log")
  case $last in
    "CLOCK GATE PASS") verdict[$name]=pass ;;
    "CLOCK GATE FAIL"*) verdict[$name]=fail ;;
    *) verdict[$name]=broken ;;
  esac
  printf "%-18s %-6s %s\n" "$name" "${verdict[$name]}" "$(grep -m 1 '^ERROR' "$build/$name/run.log" | cut -c 1-120)"
done

# VERDICT
# The RTL must pass. Each mutant must fail on a gated clock edge, not on
# anything else such as a crash or a wrong output beat.
errors=0
if [ "${verdict[rtl]}" != pass ]; then
  echo "CLOCK GATE FAIL: the RTL did not pass (see $build/rtl/run.log)" >&2
  tail -n 5 "$build/rtl/run.log" >&2
  errors=$((errors + 1))
fi
for name in lane0_test_enable lane_enable_busy; do
  if [ "${verdict[$name]}" != fail ] \
      || ! grep -q "^ERROR \[idle[^]]*\] .* clock passed [1-9][0-9]* edges" "$build/$name/run.log"; then
    echo "CLOCK GATE FAIL: mutant $name was not caught by the idle check (see $build/$name/run.log)" >&2
    errors=$((errors + 1))
  fi
done
# Lane 0's mutant must show on lane 0 and on no other gate.
if grep -q "ERROR.* lane [123] clock\|ERROR.* normalizer clock" "$build/lane0_test_enable/run.log"; then
  echo "CLOCK GATE FAIL: mutant lane0_test_enable shows on a gate other than lane 0's" >&2
  errors=$((errors + 1))
fi

[ "$errors" -eq 0 ] || exit 1
grep "^cycles checked" "$build/rtl/run.log"
echo "CLOCK GATE PASS: the RTL passes, both clock gate mutants fail"
