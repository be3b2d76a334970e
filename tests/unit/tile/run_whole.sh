#!/bin/sh
# Builds the whole tile under its inside bench and runs it, from the repository root; with --self-test a forced refusal and a port-side window must both be reported
# MULTS=n in the environment builds it with n multipliers per lane: the package is copied into the build folder with that value, the sources stay untouched
set -e
out=${OUT:-build/tile-rtl/whole${MULTS:+-mults$MULTS}}
mkdir -p "$out"

sources="rtl/lomami_pkg.sv"
if [ -n "${MULTS:-}" ]; then
  sed "s/localparam int MULTS = [0-9]*;/localparam int MULTS = $MULTS;/" rtl/lomami_pkg.sv > "$out/lomami_pkg.sv"
  grep -q "localparam int MULTS = $MULTS;" "$out/lomami_pkg.sv" || { echo "FAIL: MULTS=$MULTS could not be set in the package copy"; exit 1; }
  sources="$out/lomami_pkg.sv"
fi
for file in rtl/*.sv; do
  [ "$file" = rtl/lomami_pkg.sv ] || sources="$sources $file"
done

verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
  --top-module whole_tile_tb -Mdir "$out" -o whole_tile \
  $sources tests/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  tests/unit/tile/whole_tile_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

if [ "${1:-}" = --self-test ]; then
  "$out/whole_tile" +self_test > "$out/self_test.log" 2>&1 || true
  grep "^pattern\|^workload\|^FAIL" "$out/self_test.log"
  if grep -q "^FAIL  pattern 0: a lane's request was refused" "$out/self_test.log" \
     && grep -q "^FAIL  workload: .* above the lanes' ceiling" "$out/self_test.log"; then
    echo "SELF-TEST PASS: the forced refusal and the port-side rate were both reported"
  else
    echo "SELF-TEST FAIL: a bad input went unseen"
    exit 1
  fi
else
  "$out/whole_tile" > "$out/run.log" 2>&1 || true
  grep "^pattern\|^phase\|^workload\|^FAIL\|^BENCH" "$out/run.log"
  grep -qx "BENCH PASS" "$out/run.log"
fi
