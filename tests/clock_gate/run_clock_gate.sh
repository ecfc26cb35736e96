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
command -v yosys > /dev/null || fail "yosys not found on PATH"
command -v patch > /dev/null || fail "patch not found on PATH"
command -v python3 > /dev/null || fail "python3 not found on PATH"
mkdir -p "$build"

# VARIANTS
# Each planted fault is a patch on a copy of rtl/ and names the gate it
# breaks. The lane 0 fault ties the test enable of that lane's unit gate to
# 1, as a fault on the cell's SE pin would for that one instance. The lane
# enable fault opens the unit gates of all three lanes and the normalizer.
# The group gate faults tie one gate's enable to 1 or to the reset alone,
# widen it to other loads (basis slot 2's held elements on every basis
# read, the basis former register on every operation), or drop the reset
# (the basis former's group gate). The unit enable
# fault leaves the normalizer's input gate without the normalizer's enable,
# which only the window with forced loads shows. The clock fault puts FIFO
# entry 0's gate behind the FIFO's unit gate, where it passes the same
# edges and differs only at its clock pin. The inventory faults add a gate
# and a memory macro that the testbench does not know. The memory fault
# decodes every covariance read as a read of bank 1 as well, which enables
# that bank's macro and opens its capture gate. The structure faults clock
# the spill's high half from word slot 3's gate, whose loads leave it as it
# was, and rename the spill gate's enable, so neither changes an edge.
declare -A target=(
  [lane0_test_enable]="g_lane[0].u_lane.u_clock_gate"
  [lane_enable_busy]="g_lane[0].u_lane.u_clock_gate"
  [lane2_operand_open]="g_lane[2].u_lane.u_operand_clock_gate"
  [entry1_open]="u_stream_out.g_entry[1].u_clock_gate"
  [cov_bank2_capture_open]="u_cov_store.g_bank[2].u_capture_clock_gate"
  [slot3_open]="u_result_beat.g_slot[3].u_clock_gate"
  [round_value_open]="u_coef_round.u_value_clock_gate"
  [entry2_closed]="u_stream_out.g_entry[2].u_clock_gate"
  [basis_held2_any_read]="u_basis_former.g_held[2].u_clock_gate"
  [spill_open]="u_result_beat.u_spill_clock_gate"
  [basis_group_without_reset]="u_basis_former.u_group_clock_gate"
  [basis_group_any_operation]="u_basis_former.u_group_clock_gate"
  [input_without_unit_enable]="u_rsqrt.u_input_clock_gate"
  [entry0_behind_unit_gate]="u_stream_out.g_entry[0].u_clock_gate"
  [extra_gate]="u_spare_clock_gate"
  [extra_macro]="u_spare_sram"
  [cov_bank1_read_select]="u_cov_store.g_bank[1].u_capture_clock_gate"
  [spill_high_on_slot3_gate]="u_result_beat.g_slot[3].u_clock_gate u_result_beat.u_spill_clock_gate"
  [spill_enable_name]="u_result_beat.u_spill_clock_gate"
)
declare -A target_macro=(
  [cov_bank1_read_select]="u_cov_store.g_bank[1].u_sram"
)
idle_faults=(lane0_test_enable lane_enable_busy)
gate_faults=(lane2_operand_open entry1_open cov_bank2_capture_open slot3_open round_value_open entry2_closed
  basis_held2_any_read spill_open basis_group_without_reset basis_group_any_operation)
held_faults=(input_without_unit_enable)
clock_faults=(entry0_behind_unit_gate)
macro_faults=(cov_bank1_read_select)
inventory_faults=(extra_gate extra_macro)
structure_faults=(spill_high_on_slot3_gate spill_enable_name)
variants=(rtl "${idle_faults[@]}" "${gate_faults[@]}" "${held_faults[@]}" "${clock_faults[@]}" "${macro_faults[@]}"
  "${inventory_faults[@]}" "${structure_faults[@]}")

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
  timeout 300 verilator --binary --timing --assert -Wno-fatal -j 4 --top-module clock_gate_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$dir/obj" -o clock_gate_tb \
    tests/clock_gate/clock_gate_tb.sv tests/clock_gate/clock_gate_inventory.sv tests/clock_gate/macro_inventory.sv \
    "$dir"/rtl/*.sv tests/models/*.v > "$dir/build.log" 2>&1
}

# GATE AND MACRO INVENTORY
# The wrappers are kept as black boxes, so every gate and every memory
# macro shows as one cell under its full instance path. A library gate cell
# or a macro left outside its wrapper shows as a cell of its own. The
# simulated design lists its gates and macros through the bound inventory
# modules. Both lists must equal the checked ones.
#
# The same elaboration, with processes and memories turned into flip-flops,
# gives each gate's pins and the flip-flops on its gated clock, which
# gate_structure.py holds against the naming rule and the registers of the
# gate's group.
inventory() {
  local dir=$build/$1
  timeout 120 yosys -q -l "$dir/inventory.log" -p "
    read_verilog -lib tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x128.v
    read_slang --top cnb --blackboxed-module cnb_clock_gate --blackboxed-module cnb_sram $(echo "$dir"/rtl/*.sv)
    tee -q -o $dir/gates.txt select -list t:cnb_clock_gate
    tee -q -o $dir/macros.txt select -list t:cnb_sram
    tee -q -o $dir/cells.txt select -list t:ICGx1_ASAP7_75t_L t:fakeram_256x128
    proc
    chformal -remove
    memory
    write_json $dir/design.json" \
    || fail "yosys could not list the clock gates and macros of $1 (see $dir/inventory.log)"
  python3 tests/clock_gate/gate_structure.py "$dir/design.json" > "$dir/structure.txt" 2>&1
  local status=$?
  if [ $status -gt 1 ] || ! tail -n 1 "$dir/structure.txt" | grep -q "^structure checked: "; then
    cat "$dir/structure.txt" >&2
    fail "the structure check could not run on $1"
  fi
  rm -f "$dir/design.json"
  : > "$dir/unchecked.txt"
  if [ -s "$dir/cells.txt" ]; then
    sed 's|^cnb/||; s/^/cell outside the wrapper: /' "$dir/cells.txt" >> "$dir/unchecked.txt"
  fi
  for kind in gate macro; do
    sed -n 's|^cnb/||p' "$dir/${kind}s.txt" | sort > "$dir/${kind}s_yosys.txt"
    [ -s "$dir/${kind}s_yosys.txt" ] || fail "yosys found no $kind in $1"
    sed -n "s/^$kind instance clock_gate_tb\.dut\.\(.*\)\.u_inventory\$/\1/p" "$dir/run.log" \
      | sort > "$dir/${kind}s_simulated.txt"
    sed -n "s/^$kind checked \([^ ]*\) .*/\1/p" "$dir/run.log" | sort > "$dir/${kind}s_checked.txt"
    for listing in yosys simulated; do
      diff "$dir/${kind}s_$listing.txt" "$dir/${kind}s_checked.txt" \
        | sed -n "s/^< /unchecked in the $listing listing: /p; s/^> /checked but not in the $listing listing: /p" \
        >> "$dir/unchecked.txt"
    done
  done
}

# gates the structure check reports on
flagged_structure() {
  sed -n 's/^structure: gate \([^ ]*\) .*/\1/p' "$build/$1/structure.txt" | sort -u
}

# gates with at least one wrong cycle in a run
flagged() {
  sed -n 's/^ERROR \[[^]]*\] core edge [0-9]*: gate \([^ ]*\) passed .*/\1/p' "$build/$1/run.log" | sort -u
}

# gates whose clock pin left core_clk at least once in a run
flagged_clocks() {
  sed -n 's/^ERROR \[[^]]*\] core edge [0-9]*: gate \([^ ]*\) clock pin .*/\1/p' "$build/$1/run.log" | sort -u
}

# macros with at least one wrong enable in a run
flagged_macros() {
  sed -n 's/^ERROR \[[^]]*\] core edge [0-9]*: macro \([^ ]*\) enabled .*/\1/p' "$build/$1/run.log" | sort -u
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
  printf "%-24s %-6s %s\n" "$name" "${verdict[$name]}" "$(grep -m 1 '^ERROR' "$build/$name/run.log" | cut -c 1-130)"
  inventory "$name"
done

# VERDICT
errors=0
if [ "${verdict[rtl]}" != pass ]; then
  echo "CLOCK GATE FAIL: the RTL did not pass (see $build/rtl/run.log)" >&2
  grep '^ERROR' "$build/rtl/run.log" | head -n 10 >&2
  tail -n 2 "$build/rtl/run.log" >&2
  errors=$((errors + 1))
fi

if [ "$(flagged_structure rtl | wc -l)" -ne 0 ]; then
  echo "CLOCK GATE FAIL: the RTL breaks the gate rules:" >&2
  grep "^structure: " "$build/rtl/structure.txt" >&2
  errors=$((errors + 1))
fi

# Every gate and macro of the design must be checked, and a gate or macro
# that the testbench does not know must be found.
if [ -s "$build/rtl/unchecked.txt" ]; then
  echo "CLOCK GATE FAIL: the gates and macros of the design and the checked ones differ:" >&2
  cat "$build/rtl/unchecked.txt" >&2
  errors=$((errors + 1))
fi
for name in "${inventory_faults[@]}"; do
  if [ "$(cat "$build/$name/unchecked.txt")" != "unchecked in the yosys listing: ${target[$name]}
unchecked in the simulated listing: ${target[$name]}" ]; then
    echo "CLOCK GATE FAIL: fault $name was not found by the inventory:" >&2
    cat "$build/$name/unchecked.txt" >&2
    errors=$((errors + 1))
  else
    echo "$name: $(head -n 1 "$build/$name/unchecked.txt")"
  fi
done

# The idle faults must show in an idle window, and lane 0's on no other gate.
for name in "${idle_faults[@]}"; do
  if [ "${verdict[$name]}" != fail ] \
      || ! grep -qF "idle gate ${target[$name]} passed" "$build/$name/run.log"; then
    echo "CLOCK GATE FAIL: fault $name was not caught by the idle check on ${target[$name]}" >&2
    errors=$((errors + 1))
  else
    echo "$name: $(grep -m 1 -F "idle gate ${target[$name]} passed" "$build/$name/run.log")"
  fi
done
if [ "$(flagged lane0_test_enable | tr '\n' ' ')" != "${target[lane0_test_enable]} " ]; then
  echo "CLOCK GATE FAIL: fault lane0_test_enable shows on gates $(flagged lane0_test_enable | tr '\n' ' ')" >&2
  errors=$((errors + 1))
fi

# Each group gate fault must show in the cycle check on its own gate and
# on no other.
for name in "${gate_faults[@]}"; do
  gates=$(flagged "$name" | tr '\n' ' ')
  if [ "${verdict[$name]}" != fail ] || [ "$gates" != "${target[$name]} " ]; then
    echo "CLOCK GATE FAIL: fault $name on ${target[$name]} shows as ${verdict[$name]}, on gates: ${gates:-none}" >&2
    errors=$((errors + 1))
  else
    echo "$name: $(grep -m 1 -F "gate ${target[$name]} passed" "$build/$name/run.log")"
  fi
done

# The unit enable fault must show while the units are stopped with their
# loads forced, on its own gate and on no other.
for name in "${held_faults[@]}"; do
  gates=$(flagged "$name" | tr '\n' ' ')
  if [ "${verdict[$name]}" != fail ] || [ "$gates" != "${target[$name]} " ] \
      || ! grep -qF "ERROR [unit enables low] core edge" "$build/$name/run.log"; then
    echo "CLOCK GATE FAIL: fault $name on ${target[$name]} shows as ${verdict[$name]}, on gates: ${gates:-none}" >&2
    errors=$((errors + 1))
  else
    echo "$name: $(grep -m 1 -F "gate ${target[$name]} passed" "$build/$name/run.log")"
  fi
done

# The clock fault must show at its gate's clock pin and nowhere in the
# cycle check.
for name in "${clock_faults[@]}"; do
  gates=$(flagged_clocks "$name" | tr '\n' ' ')
  if [ "${verdict[$name]}" != fail ] || [ "$gates" != "${target[$name]} " ] || [ -n "$(flagged "$name")" ]; then
    echo "CLOCK GATE FAIL: fault $name on ${target[$name]} shows as ${verdict[$name]}, at clock pins: ${gates:-none}, in the cycle check: $(flagged "$name" | tr '\n' ' ')" >&2
    errors=$((errors + 1))
  else
    echo "$name: $(grep -m 1 -F "gate ${target[$name]} clock pin" "$build/$name/run.log")"
  fi
done

# The memory fault must show on its macro's enable and on its capture gate,
# and on no other macro or gate.
for name in "${macro_faults[@]}"; do
  macros=$(flagged_macros "$name" | tr '\n' ' ')
  gates=$(flagged "$name" | tr '\n' ' ')
  if [ "${verdict[$name]}" != fail ] || [ "$macros" != "${target_macro[$name]} " ] \
      || [ "$gates" != "${target[$name]} " ]; then
    echo "CLOCK GATE FAIL: fault $name shows as ${verdict[$name]}, on macros: ${macros:-none}, on gates: ${gates:-none}" >&2
    errors=$((errors + 1))
  else
    echo "$name: $(grep -m 1 -F "macro ${target_macro[$name]} enabled" "$build/$name/run.log")"
  fi
done

# The structure faults must show in the structure check on their own gates
# and on no other.
for name in "${structure_faults[@]}"; do
  gates=$(flagged_structure "$name" | tr '\n' ' ')
  expected=$(echo "${target[$name]}" | tr ' ' '\n' | sort | tr '\n' ' ')
  if [ "$gates" != "$expected" ]; then
    echo "CLOCK GATE FAIL: fault $name shows in the structure check on gates: ${gates:-none}" >&2
    errors=$((errors + 1))
  else
    echo "$name: $(grep -m 1 '^structure: ' "$build/$name/structure.txt") (bench ${verdict[$name]})"
  fi
done

[ "$errors" -eq 0 ] || exit 1
grep "^cycles checked" "$build/rtl/run.log"
tail -n 1 "$build/rtl/structure.txt"
echo "CLOCK GATE PASS: $(wc -l < "$build/rtl/gates_checked.txt") gates and $(wc -l < "$build/rtl/macros_checked.txt") macros checked, the RTL passes, all ${#idle_faults[@]} idle, ${#gate_faults[@]} gate, ${#held_faults[@]} unit enable, ${#clock_faults[@]} clock pin, ${#macro_faults[@]} memory, ${#inventory_faults[@]} inventory and ${#structure_faults[@]} structure faults are caught"
