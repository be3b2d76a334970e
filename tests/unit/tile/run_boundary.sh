#!/bin/sh
# Builds the whole tile under the pass-boundary bench at MULTS=2 and MULTS=4 and runs both
# RTL_DIR picks another RTL folder, OUT the build folder, MULTS=n one size only
set -u
cd "$(dirname "$0")/../../.."

rtl=${RTL_DIR:-rtl}
out=${OUT:-build/tile-rtl/boundary}
sizes=${MULTS:-2 4}
mkdir -p "$out"

# cases from the reference model
python3 tests/unit/tile/boundary_cases.py "$out/cases" > "$out/cases.log" 2>&1 || {
  cat "$out/cases.log"
  echo "BENCH FAIL"
  exit 1
}

build() {
  size=$1
  dir="$out/mults$size"
  mkdir -p "$dir"
  sed "s/localparam int MULTS = [0-9]*;/localparam int MULTS = $size;/" "$rtl/lomami_pkg.sv" > "$dir/lomami_pkg.sv"
  grep -q "localparam int MULTS = $size;" "$dir/lomami_pkg.sv" || {
    echo "MULTS=$size could not be set in the package copy" > "$dir/build.log"
    return 1
  }
  sources="$dir/lomami_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = lomami_pkg.sv ] || sources="$sources $file"
  done
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
    --top-module boundary_tb -Mdir "$dir/obj" -o boundary \
    $sources tests/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv \
    tests/unit/tile/boundary_tb.sv > "$dir/build.log" 2>&1
}

# builds, side by side
for size in $sizes; do
  build "$size" &
done
wait

failed=0
for size in $sizes; do
  dir="$out/mults$size"
  if [ ! -x "$dir/obj/boundary" ]; then
    echo "MULTS=$size CASE FAIL build"
    tail -20 "$dir/build.log"
    failed=1
    continue
  fi
  start=$(date +%s)
  timeout 900 "$dir/obj/boundary" +cases="$out/cases" > "$dir/run.log" 2>&1
  status=$?
  end=$(date +%s)
  grep "^CASE" "$dir/run.log" | sed "s/^/MULTS=$size /"
  if [ $status -ne 0 ] && [ $status -ne 124 ] && ! grep -q "^BENCH" "$dir/run.log"; then
    echo "MULTS=$size CASE FAIL simulator exit $status"
  fi
  [ $status -eq 124 ] && echo "MULTS=$size CASE FAIL timeout after 900 s"
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$dir/run.log"; then
    echo "MULTS=$size passed in $((end - start)) s"
  else
    echo "MULTS=$size failed in $((end - start)) s"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
  exit 1
fi
