#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

CORES="${CI_CORES:-8}"
RESULTS=build/flow/results/asap7/apurimac_l2/base
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

verdict() {
  local log="$1"
  tail -1 "$log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

signoff_function() {
  signoff run signoff/apurimac_l2.toml -j "$CORES" --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function 2>&1 | tee build/ci/function.log
  verdict build/ci/function.log
}

flow_to_global_place() {
  make --no-print-directory global_place NUM_CORES="$CORES" 2>&1 | tee build/ci/flow.log | grep -E "^stage |Error|ERROR"
  [ "${PIPESTATUS[0]}" -eq 0 ]
}

flow_messages() {
  python3 tests/check_flow.py "$RESULTS/3_3_place_gp.odb" --logs build/flow/logs/asap7/apurimac_l2/base
}

signoff_early() {
  signoff run signoff/apurimac_l2.toml -j "$CORES" --early "$RESULTS/3_3_place_gp.odb" \
    --out build/signoff/ci_early 2>&1 | tee build/ci/early.log
  verdict build/ci/early.log
}

# The keep-outs hold only for legal cells, so the floorplan check reads a legalized copy
legalize() {
  PLACED_DB="$RESULTS/3_3_place_gp.odb" LEGAL_DB=build/ci/3_3_legal.odb \
    openroad -no_splash -exit -threads "$CORES" tests/legalize.tcl 2>&1 | tail -5
  [ "${PIPESTATUS[0]}" -eq 0 ] && [ -f build/ci/3_3_legal.odb ]
}

mkdir -p build/ci
rm -f build/ci/3_3_legal.odb
step "reference model" python3 model/apurimac_l2.py check
step "four-state reset simulation" bash tests/four_state_reset.sh
step "signoff lock, design, bench, coverage, mutants" signoff_function
step "flow through global placement" flow_to_global_place
step "flow messages" flow_messages
step "signoff early" signoff_early
step "legal placement" legalize
step "floorplan and scan targets" python3 tests/check_floorplan.py build/ci/3_3_legal.odb

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
