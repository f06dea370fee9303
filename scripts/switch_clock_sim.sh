#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "switch-clock: $*" >&2
  echo "switch-clock: FAIL"
  exit 1
}

[[ -n ${SWITCH_CLOCK_DIR:-} ]] || fail "SWITCH_CLOCK_DIR is not set"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
obj=$SWITCH_CLOCK_DIR/obj
log=$SWITCH_CLOCK_DIR/switch.log
build_log=$SWITCH_CLOCK_DIR/build.log
mkdir -p "$SWITCH_CLOCK_DIR" || fail "cannot make $SWITCH_CLOCK_DIR"
rm -rf "$obj" "$log" "$build_log"

# tools and inputs
for tool in verilator jq make c++ awk timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on the path"
done
design=${SWITCH_CLOCK_DESIGN:-design.json}
[[ -s $design ]] || fail "$design is missing; run from the repository root"
rtl=$(jq -r '.files[]' "$design") || fail "$design has no file list"
bench=$(jq -r '.bench.files[]' "$design") || fail "$design has no bench file list"
includes=$(jq -r '.inc[], .bench.inc[]' "$design") || fail "$design has no include list"
top=$(jq -r '.bench.top' "$design")
period_ns=$(jq -r '.clocks[] | select(.port == "clk_f1") | .period_ns' "$design")
[[ -n $rtl && -n $bench && $top != null && -n $period_ns ]] || fail "$design lacks the sources, bench or clk_f1 period"

# the clock mux and OR cells come from the kit's RVT models through
# wrappers of the SLVT names; the kit's clock gate model needs its timing
# checks, so the gate has its own model
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=()
for group in AO SIMPLE; do
  matches=("$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
  [[ ${#matches[@]} -eq 1 && -s ${matches[0]} ]] || fail "no single $group cell model in $kit_cells"
  kit+=(-v "${matches[0]}")
done
models=(models/fakeram_256x128.v models/fakeregfile_128x64.v models/AO22x2_ASAP7_75t_SL.v models/OR2x2_ASAP7_75t_SL.v \
  models/ICGx2_ASAP7_75t_SL.v)
probe=tb/brora_core_clk_probe.sv
for file in "${models[@]}" $rtl $bench "$probe"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
include_flags=()
for folder in $includes; do
  include_flags+=("-I$folder")
done

# the bench on RTL with the probe bound onto core_clk
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module "$top" --Mdir "$obj" -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
  "${include_flags[@]}" "${models[@]}" $rtl $bench "$probe" "${kit[@]}" >"$build_log" 2>&1
status=$?
build_seconds=$((SECONDS - start))
if [[ $status -ne 0 || ! -x $obj/bench ]]; then
  tail -30 "$build_log" >&2
  fail "the build failed (exit $status), see $build_log"
fi
echo "switch-clock: built in $build_seconds s"

# F1 to F2 and back under traffic, with every flop and memory word from a
# random start
start=$SECONDS
timeout 600 "$obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=switch +core_clk_probe "+period_ns=$period_ns" \
  >"$log" 2>&1
status=$?
echo "switch-clock: ran in $((SECONDS - start)) s"

# verdict and figures
failed=0
last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
  grep -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" | head -20 >&2
  echo "switch-clock: the bench did not pass (exit $status, last line: $last)" >&2
  failed=1
fi
half_ps=$(awk -v period="$period_ns" 'BEGIN { printf "%d", period * 500 + 0.5 }')
for name in min_core_clk_high_ps min_core_clk_low_ps min_core_clk_high_f1_to_f2_ps min_core_clk_low_f1_to_f2_ps \
  min_core_clk_high_f2_to_f1_ps min_core_clk_low_f2_to_f1_ps; do
  value=$(awk -v name="$name" '$1 == "FIGURE" && $2 == name { print $3 }' "$log" | tail -1)
  if [[ ! $value =~ ^[0-9]+$ ]]; then
    echo "switch-clock: no FIGURE $name in $log" >&2
    failed=1
  elif ((value < half_ps)); then
    echo "FIGURE $name $value, shorter than half the F1 period ($half_ps ps)"
    failed=1
  else
    echo "FIGURE $name $value"
  fi
done
grep 'core_clk phases' "$log"
if [[ $failed -ne 0 ]]; then
  fail "see $log"
fi
echo "switch-clock: pass, no core_clk phase under $half_ps ps and the output checked through both switches"
