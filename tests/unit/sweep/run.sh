#!/bin/sh
# Unit test of the sweep partition: make a case, simulate it with Verilator, check the log.
# Usage: tests/unit/sweep/run.sh [seed | fill]   (FP32_SOURCES may name other fp32_add and fp32_mul files)
# fill is the directed case that holds the row-record queue full of records
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${SWEEP_UNIT_DIR:-$root/build/sweep-rtl/unit}
fp32_sources=${FP32_SOURCES:-"$root/rtl/fp32_add.sv $root/rtl/fp32_mul.sv"}

if [ "${1:-}" = fill ]; then
  kind=fill
  seed=1
  case_dir=$work/fill
else
  kind=random
  seed=${1:-1}
  case_dir=$work/case$seed
fi
mkdir -p "$case_dir"

python3 "$root/tests/unit/sweep/sweep_case.py" generate "$case_dir" --seed "$seed" --case "$kind"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sweep_tb -Mdir "$work/obj" -o sweep_tb \
  "$root/rtl/lomami_pkg.sv" $fp32_sources \
  "$root/rtl/clock_gate.sv" "$root/rtl/sram_256x128.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/models/fakeram_256x128.sv" \
  "$root"/rtl/sweep_*.sv "$root/rtl/lomami_sweep.sv" \
  "$root/tests/unit/sweep/sweep_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

"$work/obj/sweep_tb" +case="$case_dir" +verilator+seed+"$seed" > "$case_dir/sim.log" 2>&1 || true
grep -E "TIMEOUT|FAIL|Assertion|Error" "$case_dir/sim.log" || true
python3 "$root/tests/unit/sweep/sweep_case.py" check "$case_dir" --seed "$seed" --case "$kind" \
  --log "$case_dir/sim.log" $SWEEP_CHECK_OPTIONS
