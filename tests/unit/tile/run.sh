#!/bin/sh
# Builds and runs the tile smoke bench with Verilator, from the repository root
set -e
out=${OUT:-build/tile-rtl/smoke}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_smoke_tb -Mdir "$out" -o tile_smoke \
  rtl/lomami_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/sram_256x128.sv \
  rtl/tile_skid.sv rtl/tile_reset.sv rtl/tile_block_feed.sv rtl/tile_south.sv rtl/tile_distributor.sv \
  rtl/tile_crossbar.sv rtl/tile_vector.sv rtl/tile_registers.sv rtl/tile_mgmt.sv rtl/lomami_tile.sv \
  tests/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv \
  tests/unit/tile/tile_test_pkg.sv tests/unit/tile/lane_model.sv tests/unit/tile/sweep_model.sv \
  tests/unit/tile/tile_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/tile_smoke" "$@"
