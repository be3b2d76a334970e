#!/usr/bin/env bash
# The project's own checks on the final databases of every level, each with
# its self-test first: four-state reset, scan shift through every chain,
# physical targets, flat timing in both modes at SS and FF, and the
# partitions' port budgets. Every check writes its log to build/checks; the
# script fails if any check or self-test fails or cannot run.
set -u -o pipefail
cd "$(dirname "$0")/.."
out=${CHECKS_OUT:-build/checks}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

run() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($out/$name.log)"
    tail -n 15 "$out/$name.log" | sed 's/^/     /'
  fi
}

run xcheck-self-test scripts/check_x_after_reset.sh --self-test
run xcheck scripts/check_x_after_reset.sh
for level in lane sweep tile; do
  run scan-$level-self-test "$python" scripts/scan_shift_check.py $level --self-test
  run scan-$level "$python" scripts/scan_shift_check.py $level
done
run physical-self-test "$python" scripts/check_physical.py --self-test
run physical "$python" scripts/check_physical.py lane sweep tile --stage final --work "$out/physical"
run flat-timing-self-test scripts/flat_timing.sh --out "$out/flat-self-test" --self-test
run flat-timing scripts/flat_timing.sh --out "$out/flat" --require-met
run port-budgets-self-test scripts/port_budgets.sh --out "$out/budgets-self-test" --self-test
run port-budgets scripts/port_budgets.sh --out "$out/budgets"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
