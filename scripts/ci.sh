#!/usr/bin/env bash
# Steps of `make ci`; every step runs, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED"
    tail -30 "build/ci/$name.log"
  fi
}

# FUNCTION
step lock-design-bench signoff run signoff/hebe.toml --only lock,design,bench --out build/signoff/ci_bench
step coverage-mutants signoff run signoff/hebe.toml --only coverage,mutants -j 8 --out build/signoff/ci_mutants
step model make model
step cases make cases
step xprop make xprop
step antenna-selftest ${PYTHON_EXE:-python3} scripts/antenna_gds_selftest.py build/checks/antenna_selftest

# FLOW THROUGH PLACEMENT
step flow make flow-ci
step sram-views make build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
step early signoff run signoff/hebe.toml --early build/flow/4_place.odb --out build/signoff/ci_early

for log in build/ci/*.log; do
  grep -h "^SIGNOFF\|^PASS\|^FAIL" "$log" 2>/dev/null | sed "s|^|$(basename "$log" .log): |"
done
[ -z "$failures" ] || echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
