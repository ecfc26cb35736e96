#!/usr/bin/env bash
set -Eeuo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "TURNAROUND FAIL: $*" >&2
  exit 1
}

# OPTIONS
patch=""
while [ $# -gt 0 ]; do
  case $1 in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      patch=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
      shift 2
      ;;
    *)
      fail "unknown argument $1 (usage: $0 [--patch RTL_PATCH])"
      ;;
  esac
done
command -v verilator > /dev/null || fail "verilator not found on PATH"

# SOURCES
# A patched run builds from a copy of the sources, never from rtl/, and without the design's
# own assertions, so that the monitor's figure is seen rather than the assertion's stop.
assert=--assert
if [ -n "$patch" ]; then
  build=build/turnaround/patched
  rm -rf "$build/src"
  mkdir -p "$build/src"
  cp -r rtl "$build/src/"
  patch -s -p1 -d "$build/src" < "$patch" || fail "patch $patch does not apply"
  sources=$build/src/rtl
  assert=--no-assert
else
  build=build/turnaround/clean
  sources=rtl
fi
mkdir -p "$build"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in design.json"
if [ -n "$patch" ]; then
  runs=("${runs[0]}")
fi

# BUILD
verilator --binary --timing $assert -Wno-fatal -j 4 --top-module cnb_tb -Mdir "$build/obj" -o cnb_tb \
    tb/cnb_tb.sv "$sources"/*.sv tests/models/*.v tests/turnaround/cnb_turnaround_monitor.sv \
    > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "build failed"; }

# RUNS
# Each run's last line is the bench verdict; the monitor prints at the end of simulation.
errors=0
printf "%-16s %-8s %-14s %-14s %-14s\n" run bench projection "Gram-Schmidt" normalizer
for entry in "${runs[@]}"; do
  name=${entry%% *}
  name=${name#+test=}
  log=$build/$name.log
  # shellcheck disable=SC2086
  "$build/obj/cnb_tb" $entry +period_ns=0.941 > "$log" 2>&1 || true
  verdict=FAILED
  grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && verdict=passed
  grep -m 3 "^TURNAROUND .* at [0-9]" "$log" >&2 || true
  projection=$(sed -n 's/^TURNAROUND projection max \([0-9]*\) over \([0-9]*\) coefficients$/\1 \2/p' "$log")
  orthogonal=$(sed -n 's/^TURNAROUND orthogonal max \([0-9]*\) over \([0-9]*\) coefficients$/\1 \2/p' "$log")
  scale=$(sed -n 's/^TURNAROUND normalizer max \([0-9]*\) over \([0-9]*\) vectors$/\1 \2/p' "$log")
  if grep -q "^TURNAROUND coefficient loaded without a counted read" "$log"; then
    echo "$name: a coefficient was loaded with no read of its vector's last word counted" >&2
    errors=$((errors + 1))
  fi
  if [ -z "$projection" ] || [ -z "$orthogonal" ] || [ -z "$scale" ]; then
    echo "$name: monitor summary missing in $log" >&2
    errors=$((errors + 1))
    continue
  fi
  read -r projection_max projection_count <<< "$projection"
  read -r orthogonal_max orthogonal_count <<< "$orthogonal"
  read -r scale_max scale_count <<< "$scale"
  printf "%-16s %-8s %-14s %-14s %-14s\n" "$name" "$verdict" "$projection_max / $projection_count" \
    "$orthogonal_max / $orthogonal_count" "$scale_max / $scale_count"
  [ "$verdict" = passed ] || errors=$((errors + 1))
  if [ "$projection_max" -gt 9 ]; then
    echo "$name: projection coefficient turnaround $projection_max cycles, limit 9" >&2
    errors=$((errors + 1))
  fi
  if [ "$orthogonal_max" -gt 9 ]; then
    echo "$name: Gram-Schmidt coefficient turnaround $orthogonal_max cycles, limit 9" >&2
    errors=$((errors + 1))
  fi
  if [ "$scale_max" -gt 14 ]; then
    echo "$name: normalizer turnaround $scale_max cycles, limit 14" >&2
    errors=$((errors + 1))
  fi
  if [ "$name" = workload ] && { [ "$projection_count" -eq 0 ] || [ "$orthogonal_count" -eq 0 ] || [ "$scale_count" -eq 0 ]; }; then
    echo "workload: no turnaround measured for one kind" >&2
    errors=$((errors + 1))
  fi
done

[ "$errors" -eq 0 ] || fail "$errors errors"
echo "TURNAROUND PASS"
