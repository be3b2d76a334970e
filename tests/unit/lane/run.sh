#!/bin/bash
# Builds the lane bench for MULTS 4 and 2 and runs every case. With --corrupt one expected sum is wrong, and every case must fail.
set -euo pipefail

cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build/unit/lane}
mkdir -p "$build"

python3 tests/unit/lane/gen_lane.py --out "$build" "$@"

sources="rtl/lomami_pkg.sv rtl/clock_gate.sv rtl/sram_256x128.sv rtl/fp32_add.sv rtl/fp32_mul.sv
  rtl/lane_small_fifo.sv rtl/lane_row_queue.sv rtl/lane_read_port.sv rtl/lane_reduce.sv
  rtl/lane_accumulate.sv rtl/lane_bank.sv rtl/lomami_lane.sv
  tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram_256x128.sv tests/unit/lane/lane_tb.sv"

# name, MULTS, stimulus, options
cases=(
  "full_rate 4 mixed +steady=1 +bank=30"
  "short_rows 4 short +steady=1 +bank=30"
  "long_rows 4 long +steady=1"
  "random 4 mixed +gap=30 +delay=30 +ready=70 +bank=50"
  "ps_stall 4 mixed +stall_from=400 +stall_cycles=600 +bank=20"
  "short_stall 4 short +stall_from=200 +stall_cycles=300 +delay=20 +bank=20"
  "full_rate 2 mixed +bank=30"
  "short_rows 2 short +bank=30"
  "long_rows 2 long"
  "random 2 mixed +gap=30 +delay=30 +ready=70 +bank=50"
  "ps_stall 2 mixed +stall_from=400 +stall_cycles=600 +bank=20"
  "short_stall 2 short +stall_from=200 +stall_cycles=300 +delay=20 +bank=20"
)

for mults in 4 2; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb -GMULTS=$mults \
    -Mdir "$build/obj$mults" -o lane_tb $sources > "$build/build$mults.log"
done

status=0
for entry in "${cases[@]}"; do
  read -r name mults stimulus options <<< "$entry"
  log="$build/${name}_$mults.log"
  "$build/obj$mults/lane_tb" +stimulus="$build/$stimulus.hex" $options > "$log" || true
  result=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
  echo "$name MULTS=$mults: $(grep -E '^MULTS' "$log" || true) $result"
  grep -qx PASS "$log" || status=1
done
exit $status
