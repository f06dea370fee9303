#!/usr/bin/env bash
set -euo pipefail

: "${FOUR_STATE_DIR:?}" "${DESIGN:?}" "${FLOW_HOME:?}"
netlist=${FOUR_STATE_NETLIST:-build/$DESIGN/final/$DESIGN.v}
kit_verilog=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$FOUR_STATE_DIR"
rm -f "$FOUR_STATE_DIR/four_state.vvp" "$FOUR_STATE_DIR/compile.log"

# tools and inputs
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "four-state: $tool is not on the path" >&2
    exit 1
  fi
done
kit_cells=("$kit_verilog"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
for file in "$netlist" "${kit_cells[@]}" "$kit_verilog/stdcell/empty.v" "$kit_verilog/fakeram_256x128.v" \
  models/fakeregfile_128x64.v scripts/four_state_sim.sv; do
  if [[ ! -s $file ]]; then
    echo "four-state: $file is missing or empty" >&2
    exit 1
  fi
done

# run-time cell models for every threshold voltage from the kit's RVT
# models, prepared as for the scan shift simulation: no specify blocks, the
# delayed inputs follow their pins, and sequential outputs get 20 ps
cells=$FOUR_STATE_DIR/cells.v
: >"$cells"
first=1
for vt in R L SL; do
  for file in "${kit_cells[@]}" "$kit_verilog/stdcell/empty.v"; do
    awk -v vt="$vt" -v first="$first" '
      /^primitive/ { skip = !first || seen[$2]++ }
      /^primitive/, /^endprimitive/ { if (!skip) print; next }
      /^[ \t]*specify/, /^[ \t]*endspecify/ { next }
      {
        gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
        sub(/^\tbuf \(Q, /, "\tbuf #0.02 (Q, ")
        sub(/^\tbuf \(QN, /, "\tbuf #0.02 (QN, ")
        print
      }
      /^\twire delayed_/ {
        count = split($0, names, /[ \t,;]+/)
        for (i = 1; i <= count; i++) {
          if (names[i] ~ /^delayed_[A-Za-z0-9]+$/) {
            printf "\tassign %s = %s;\n", names[i], substr(names[i], 9)
          }
        }
      }' "$file" >>"$cells"
  done
  first=0
done
awk '/^[ \t]*specify/, /^[ \t]*endspecify/ { next } { print }' "$kit_verilog/fakeram_256x128.v" >"$FOUR_STATE_DIR/fakeram_256x128.v"

# the netlist's flops start unknown; only the aclk divider's input is held,
# once at 0 and once at 1
# a synthesized netlist keeps the hierarchy, a layout's netlist is flat
defines=()
if grep -q '^module \\brora_clock_ctrl' "$netlist"; then
  defines=(-DFOUR_STATE_HIERARCHICAL)
fi
iverilog -g2012 "${defines[@]}" -o "$FOUR_STATE_DIR/four_state.vvp" -s four_state_tb "$cells" \
  "$FOUR_STATE_DIR/fakeram_256x128.v" models/fakeregfile_128x64.v "$netlist" scripts/four_state_sim.sv \
  2>&1 | tee "$FOUR_STATE_DIR/compile.log"
failed=0
for value in 0 1; do
  log=$FOUR_STATE_DIR/four_state.divider$value.log
  rm -f "$log"
  timeout 600 vvp -n "$FOUR_STATE_DIR/four_state.vvp" +divider_init=$value | tee "$log" || true
  if ! grep -qx 'FOUR STATE PASS' "$log"; then
    failed=1
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: pass with the divider starting at 0 and at 1"
