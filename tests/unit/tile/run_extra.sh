#!/bin/sh
# Builds the whole tile under its extra bench (tests/unit/tile/tile_extra_tb.sv) at MULTS=2 and
# MULTS=4 and runs its two runs at each size, from the repository root.
# OUT picks the build folder, MULTS=n one size only. The package is copied into the build
# folder with that MULTS; the sources stay untouched.
set -u
cd "$(dirname "$0")/../../.."

out=${OUT:-build/tile-rtl/extra}
sizes=${MULTS:-2 4}
mkdir -p "$out"

build() {
  size=$1
  dir="$out/mults$size"
  mkdir -p "$dir"
  sed "s/localparam int MULTS = [0-9]*;/localparam int MULTS = $size;/" rtl/lomami_pkg.sv > "$dir/lomami_pkg.sv"
  grep -q "localparam int MULTS = $size;" "$dir/lomami_pkg.sv" || {
    echo "MULTS=$size could not be set in the package copy" > "$dir/build.log"
    return 1
  }
  sources="$dir/lomami_pkg.sv"
  for file in rtl/*.sv; do
    [ "$file" = rtl/lomami_pkg.sv ] || sources="$sources $file"
  done
  # shellcheck disable=SC2086
  verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tile_extra_tb -Mdir "$dir/obj" -o extra \
    $sources tests/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv \
    tests/unit/tile/tile_extra_tb.sv > "$dir/build.log" 2>&1
}

# builds, side by side
for size in $sizes; do
  build "$size" &
done
wait

failed=0
for size in $sizes; do
  dir="$out/mults$size"
  if [ ! -x "$dir/obj/extra" ]; then
    echo "MULTS=$size FAIL build"
    tail -20 "$dir/build.log"
    failed=1
    continue
  fi
  for run in "+test=overflow" "+test=reset_busy +seed=1"; do
    log="$dir/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    # shellcheck disable=SC2086
    timeout 300 "$dir/obj/extra" $run +period_ns=1.25 > "$log" 2>&1
    status=$?
    grep "check failed\|^overflow:" "$log" | head -n 8 | sed "s/^/MULTS=$size /"
    if [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      echo "MULTS=$size $run PASS"
    else
      [ $status -eq 124 ] && echo "MULTS=$size $run timeout after 300 s"
      echo "MULTS=$size $run FAIL (exit $status, $log)"
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
  exit 1
fi
