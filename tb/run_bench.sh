#!/usr/bin/env bash
# Builds the tile testbench with Verilator and runs it, all runs or those named (tb/run_bench.sh workload core_reset)
# or, with --self-test, the workload with the port window in place of PERF_BUSY, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=read_pairs"
  "+test=short_rows"
  "+test=diag_only"
  "+test=plain_sweep"
  "+test=multicolour"
  "+test=errors"
  "+test=vector_order"
  "+test=register_resets +seed=3"
  "+test=core_reset +seed=5"
  "+test=specials"
  "+test=backpressure +seed=7"
)
self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
  runs=("+test=workload +window=port")
elif [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

sources=(rtl/lomami_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/lomami_pkg.sv ] || sources+=("$file")
done
sources+=(tests/models/*.sv tb/lomami_tile_tb.sv)

# build
verilator --binary --timing -j 2 --output-groups 4 --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lomami_tile_tb -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  exit 1
}

# runs
failed=0
printf '%-34s %-12s %12s %8s\n' run verdict simulated wall
for run in "${runs[@]}"; do
  log="$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vlomami_tile_tb" $run +period_ns=1.25 > "$log" 2>&1 || true
  end=$(date +%s.%N)

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  simulated=$(sed -n 's/^simulated \(.*\) ns$/\1 ns/p' "$log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict="FAIL"
    failed=1
  else
    verdict="PASS"
  fi
  printf '%-34s %-12s %12s %7.1fs\n' "$run" "$verdict" "${simulated:-none}" "$(echo "$end - $start" | bc)"
  grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^/    /' || true
  grep -E '^FAIL|check failed' "$log" | head -n 5 | sed 's/^/    /' || true
done

# The port window closes while blocks still wait in the lanes, so it must read above the ceiling.
if [ "$self_test" = 1 ]; then
  if [ "$failed" = 1 ] && grep -q '^FAIL offdiag_macs_per_cycle' "$log"; then
    echo "SELF-TEST PASS: the throughput bound failed on the port window"
    exit 0
  fi
  echo "SELF-TEST FAIL: the throughput bound did not fail on the port window"
  exit 1
fi

exit $failed
