#!/bin/bash
# Four-state reset simulation of apurimac_l2 in Icarus

set -u -o pipefail

# Another RTL folder may be given as the argument, to check this script itself
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 1
work=$root/build/tb/four_state
iverilog=${IVERILOG:-/usr/local/bin/iverilog}
vvp=${VVP:-$(dirname "$iverilog")/vvp}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

[ -x "$iverilog" ] && [ -x "$vvp" ] || fail "Icarus not found at $iverilog"
[ -f "$kit/fakeram7_2048x39.v" ] || fail "no fakeram7_2048x39 model in $kit"
[ -f "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no sequential cell models in $kit/stdcell"
[ -f "$rtl/apurimac_l2.sv" ] || fail "no apurimac_l2.sv in $rtl"
mkdir -p "$work"

# Kit models, corrected for Icarus
#
# The kit's SRAM model ORs new data into the old word, so a word that starts
# unknown would stay unknown through memory initialization. Its write is made a
# plain assignment, as signoff's simulations do. Icarus rejects the specify
# blocks of both models, and they carry no function, so they are dropped. The
# clock gate's latch reads the delayed_* copies of its inputs, which only the
# timing checks drive, so they are tied to the inputs.
python3 - "$kit" "$work" <<'EOF' || fail "could not prepare the kit models"
import re
import sys

kit, work = sys.argv[1], sys.argv[2]

sram = open(f"{kit}/fakeram7_2048x39.v").read()
write = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
if write not in sram:
    sys.exit("the SRAM model's write is not the expected OR")
sram = sram.replace(write, "mem[addr_in] <= wd_in;")
sram = re.sub(r"\n\s*specify\b.*?\bendspecify", "", sram, flags=re.S)
open(f"{work}/fakeram7_2048x39.v", "w").write(sram)

cells = open(f"{kit}/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v").read()
latch = re.search(r"primitive altos_latch \(.*?endprimitive", cells, re.S)
gate = re.search(r"module ICGx1_ASAP7_75t_R \(.*?endmodule", cells, re.S)
if not latch or not gate:
    sys.exit("ICGx1_ASAP7_75t_R or its latch primitive is missing")
body = re.sub(r"\n\s*specify\b.*?\bendspecify", "", gate.group(0), flags=re.S)
tied = "wire delayed_ENA, delayed_SE, delayed_CLK;"
if tied not in body:
    sys.exit("the clock gate model has no delayed_* wires")
body = body.replace(tied, tied + "\n\tassign delayed_ENA = ENA;\n\tassign delayed_SE = SE;\n\tassign delayed_CLK = CLK;")
open(f"{work}/ICGx1_ASAP7_75t_R.v", "w").write("`timescale 1ns/10ps\n" + latch.group(0) + "\n\n" + body + "\n")
EOF

# Build
sources=()
[ -f "$rtl/l2_pkg.sv" ] && sources+=("$rtl/l2_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = l2_pkg.sv ] || sources+=("$file")
done
"$iverilog" -g2012 -o "$work/four_state.vvp" -s four_state_reset_tb "$root/tests/four_state_reset_tb.sv" \
  "${sources[@]}" "$work/fakeram7_2048x39.v" "$work/ICGx1_ASAP7_75t_R.v" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  head -40 "$work/build.log"
  fail "Icarus could not build the RTL (status $status, $(wc -l < "$work/build.log") lines in $work/build.log)"
fi

# Run
timeout 600 "$vvp" -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep -v "^VCD info" "$work/run.log" | tail -20
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "FOUR-STATE FAIL" "$work/run.log" && fail "see $work/run.log"
grep -q "^FOUR-STATE PASS$" "$work/run.log" || fail "no verdict in $work/run.log"
