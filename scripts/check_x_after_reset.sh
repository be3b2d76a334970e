#!/bin/bash
# Four-state reset check of the tile in Icarus
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/xcheck}
rtl=${RTL_DIR:-rtl}
mode=check

case "${1:-}" in
  "") ;;
  --self-test) mode=self-test ;;
  *) echo "usage: [RTL_DIR=DIR] [BUILD_DIR=DIR] $0 [--self-test]" >&2; exit 2 ;;
esac

run_bench() {
  local sources=$1
  local out=$2
  mkdir -p "$out"

  # The package goes first, because every other file imports from it.
  local files=("$sources/lomami_pkg.sv")
  for file in "$sources"/*.sv; do
    [ "$file" = "$sources/lomami_pkg.sv" ] || files+=("$file")
  done
  files+=(tests/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv tests/xcheck/lomami_tile_xcheck_tb.sv)

  if ! iverilog -g2012 -s lomami_tile_xcheck_tb -o "$out/xcheck.vvp" "${files[@]}" > "$out/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/build.log" >&2
    echo "XCHECK FAIL: the RTL in $sources does not compile in Icarus" | tee "$out/run.log"
    return 1
  fi

  vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
  grep "^XCHECK" "$out/run.log" || true

  # The partitions' reset registers are still X in the first few edges, so only assertions that fail once judging starts count.
  local start
  local late
  start=$(awk '/^XCHECK judging from/ {print $4}' "$out/run.log")
  late=$(awk -v start="${start:-0}" '/^ERROR: / {place = $2} /^ *Time: / && place != "" {if ($2 + 0 >= start + 0) print "XCHECK ASSERTION " place " at " $2 " ps"; place = ""}' "$out/run.log")
  if [ -n "$late" ]; then
    echo "$late"
    echo "XCHECK FAIL: assertions failed after reset"
    return 1
  fi
  [ "$(grep "^XCHECK" "$out/run.log" | tail -n 1)" = "XCHECK PASS" ]
}

if [ "$mode" = check ]; then
  run_bench "$rtl" "$build/check"
  exit
fi

# Deliberate fault: the store queue's valid bits lose their reset, so vst_valid stays unknown.
faulty=$build/self-test/rtl
rm -rf "$faulty"
mkdir -p "$faulty"
cp "$rtl"/*.sv "$faulty"/
sed -i "/store_valid <= '0;/d" "$faulty/tile_south.sv"
if cmp -s "$rtl/tile_south.sv" "$faulty/tile_south.sv"; then
  echo "XCHECK SELF-TEST FAIL: the fault was not inserted" >&2
  exit 1
fi

if run_bench "$faulty" "$build/self-test"; then
  echo "XCHECK SELF-TEST FAIL: the check passed on a tile whose vst_valid has no reset"
  exit 1
fi
if ! grep -q "^XCHECK UNKNOWN vst_valid" "$build/self-test/run.log"; then
  echo "XCHECK SELF-TEST FAIL: the check failed, but not on vst_valid"
  exit 1
fi
echo "XCHECK SELF-TEST PASS: the check failed on the missing reset, as it must"
