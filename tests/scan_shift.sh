#!/bin/bash
# Scan shift simulation of every chain on the gate-level netlist of a placed or final database

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/apurimac_l2/base
database=$results/6_final.odb
chains=""
break_chain=""
threads=4
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

usage() {
  echo "usage: $0 [--odb FILE] [--chains FILE] [--break-chain N] [--threads N]"
  echo "  --odb          placed or final database (default $database)"
  echo "  --chains       chain file of that run (default scan_chains.txt beside the database)"
  echo "  --break-chain  bypass one flop of chain N in the netlist copy, so that the check must fail"
  echo "  --threads      build jobs and OpenROAD threads, at most 4 (default 4)"
}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    -h|--help) usage; exit 0 ;;
    --odb|--chains|--break-chain|--threads) [ $# -ge 2 ] || fail "$1 needs a value" ;;
    *) usage; fail "unknown argument $1" ;;
  esac
  case "$1" in
    --odb) database=$2 ;;
    --chains) chains=$2 ;;
    --break-chain) break_chain=$2 ;;
    --threads) threads=$2 ;;
  esac
  shift 2
done
[[ "$threads" =~ ^[1-4]$ ]] || fail "--threads takes 1 to 4, not $threads"
[ -z "$break_chain" ] || [[ "$break_chain" =~ ^[0-9]+$ ]] || fail "--break-chain takes a chain number, not $break_chain"
chains=${chains:-$(dirname "$database")/scan_chains.txt}

# tools and inputs
for tool in openroad yosys verilator python3 make g++; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no chain file $chains"
libraries=()
for group in AO OA INVBUF SIMPLE SEQ; do
  for flavor in LVT RVT SLVT; do
    found=("$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib*)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "expected one $group $flavor TT library in $kit/lib/NLDM, found: ${found[*]}"
    libraries+=("${found[0]}")
  done
done

name=$(basename "$database" .odb)${break_chain:+_break$break_chain}
work=$root/build/scan_shift/$name
rm -rf "$work"
mkdir -p "$work/inputs"
cp "$database" "$work/inputs/design.odb" || fail "could not copy $database"
cp "$chains" "$work/inputs/scan_chains.txt" || fail "could not copy $chains"
echo "scan_shift: $database and $chains, work in $work"
start=$SECONDS

# Netlist
SCAN_SHIFT_DB=$work/inputs/design.odb SCAN_SHIFT_NETLIST=$work/netlist.v \
  timeout 600 openroad -no_splash -exit -threads "$threads" "$root/tests/scan_shift_netlist.tcl" > "$work/netlist.log" 2>&1
status=$?
grep "^scan_shift:" "$work/netlist.log"
[ $status -eq 0 ] && [ -s "$work/netlist.v" ] || { tail -20 "$work/netlist.log"; fail "write_verilog failed (status $status)"; }
grep -q "\[ERROR" "$work/netlist.log" && fail "OpenROAD reported an error, see $work/netlist.log"

# Cell models from Liberty
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
timeout 600 yosys -q -l "$work/cells.log" -p "${script}write_verilog -noattr $work/cells.v" > /dev/null 2>&1
status=$?
[ $status -eq 0 ] && [ -s "$work/cells.v" ] || fail "yosys could not write cell models (status $status, see $work/cells.log)"

# Chains, traced through the netlist
python3 "$root/tests/scan_shift.py" "$work/netlist.v" "$work/inputs/scan_chains.txt" --cells "$work/cells.v" \
  --libraries "${libraries[@]}" --work "$work" ${break_chain:+--break-chain "$break_chain"} 2>&1 | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace or netlist copy failed, see $work/trace.log"
echo "scan_shift: netlist and trace took $((SECONDS - start)) s"

# Build
# The model is compiled at -O0, which cuts the C++ build from about 100 s to 30 s and costs
# about 10 s of simulation.
timeout 1800 verilator --binary --timing -j "$threads" --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-PINMISSING -I"$work" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/tests/scan_shift_tb.sv" "$work/scan_shift_top.v" "$work/netlist_sim.v" "$work/models.v" "$work/cells.v" \
  > "$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$work/obj/scan_shift" ] || { grep -m 20 "%Error" "$work/build.log"; fail "Verilator build failed (status $status, see $work/build.log)"; }
echo "scan_shift: build took $((SECONDS - start)) s in all"

# Run
timeout 1200 "$work/obj/scan_shift" > "$work/run.log" 2>&1
status=$?
grep -v "^- " "$work/run.log"
echo "scan_shift: $((SECONDS - start)) s in all"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN SHIFT FAIL" "$work/run.log" && fail "see $work/run.log"
grep -q "^SCAN SHIFT PASS$" "$work/run.log" || fail "no verdict in $work/run.log"
echo "scan_shift: pass"
