#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
cd "$root"

# BENCH RUNS (the same entries go to the sign-off configuration)
runs=(
  "+test=workload +verilator+quiet"
  "+test=review_order +verilator+quiet"
  "+test=review_basis +verilator+quiet"
  "+test=review_second +verilator+quiet"
  "+test=numeric +verilator+quiet"
  "+test=framing +verilator+quiet"
  "+test=reset_traffic +verilator+quiet"
  "+test=reset_minimum +verilator+quiet"
  "+test=sweep_ring +verilator+quiet"
  "+test=sweep_core +verilator+quiet"
  "+test=ring +verilator+quiet"
  "+test=residual +verilator+quiet"
)

# BUILD
mkdir -p "$build"
# Lint warnings are counted but do not stop the build, so that the runs still report.
if ! verilator --binary --timing --assert -Wno-fatal -j 4 --top-module cnb_tb -Mdir "$build" -o cnb_tb \
    tb/cnb_tb.sv rtl/*.sv tests/models/*.v > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
warnings=$(grep -c "^%Warning" "$build/build.log")
[ "$warnings" -eq 0 ] || echo "build: $warnings Verilator warnings (see $build/build.log)"

# RUNS
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=${entry%% *}
  name=${name#+test=}
  log=$build/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/cnb_tb" $entry +period_ns=0.941 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log")
  if [ "$last" = "BENCH PASS" ]; then
    printf "passed  %-14s %6.1f s\n" "$name" "$seconds"
    grep "^FIGURE" "$log" | sed 's/^/        /'
    passed=$((passed + 1))
  else
    printf "FAILED  %-14s %6.1f s  (%s)\n" "$name" "$seconds" "$log"
    grep -m 5 "^ERROR" "$log" | cut -c 1-400
    tail -n 1 "$log" | cut -c 1-400
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
