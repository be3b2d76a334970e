#!/bin/bash
# Builds and runs the FP32 vector bench. With --corrupt one expected result is wrong, and the bench must fail.
set -euo pipefail

cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build/unit/fp32}
count=${COUNT:-200000}
mkdir -p "$build"

python3 tests/unit/fp32/gen_vectors.py --out "$build" --count "$count" "$@"

verilator --binary --timing -Wno-fatal --top-module fp32_tb \
  -Mdir "$build/obj" -o fp32_tb \
  rtl/lomami_pkg.sv rtl/fp32_add.sv rtl/fp32_mul.sv tests/unit/fp32/fp32_tb.sv > "$build/build.log"

"$build/obj/fp32_tb" +add="$build/add.hex" +mul="$build/mul.hex" | tee "$build/run.log"
grep -qx PASS "$build/run.log"
