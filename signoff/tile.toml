include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[vars]
views = "build/abstract"
results = "build/tile/results/asap7/tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Hardened partitions, with views written from their own databases
[[macro]]
name = "lomami_lane"
lef = "$views/lomami_lane.lef"
gds = "build/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "$views/lomami_lane_slow.lib", typical = "$views/lomami_lane_typical.lib", fast = "$views/lomami_lane_fast.lib" }

[[macro]]
name = "lomami_sweep"
lef = "$views/lomami_sweep.lef"
gds = "build/sweep/results/asap7/sweep/base/6_final.gds"
lib = { slow = "$views/lomami_sweep_slow.lib", typical = "$views/lomami_sweep_typical.lib", fast = "$views/lomami_sweep_fast.lib" }

[[macro]]
name = "fakeram_256x128"

# Modes
[[mode]]
name = "func"
sdc = ["flow/tile/func.sdc", "flow/tile/scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/shift.sdc"]

# Port budgets that the specification leaves open: the scan ports in
# functional mode, and every port in shift mode, against the tester
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["mtx_*", "vld_*", "vst_*", "reg_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own scan flops are swapped in after synthesis and stitched into the chains the RTL leaves open after placement"

# Inputs that the interface leaves unread: the descriptor's zero fields
# (bits 15:6, 31:26 and 63:42 are ignored, in the interface's descriptor
# table), and the register port's write data above bit 10, since the widest
# writable field, VEC_COUNT, is [10:0] (the interface's register table).
[[allow]]
what = "unread_input"
names = [
  "mtx_desc[6]", "mtx_desc[7]", "mtx_desc[8]", "mtx_desc[9]", "mtx_desc[10]", "mtx_desc[11]",
  "mtx_desc[12]", "mtx_desc[13]", "mtx_desc[14]", "mtx_desc[15]", "mtx_desc[26]", "mtx_desc[27]",
  "mtx_desc[28]", "mtx_desc[29]", "mtx_desc[30]", "mtx_desc[31]", "mtx_desc[42]", "mtx_desc[43]",
  "mtx_desc[44]", "mtx_desc[45]", "mtx_desc[46]", "mtx_desc[47]", "mtx_desc[48]", "mtx_desc[49]",
  "mtx_desc[50]", "mtx_desc[51]", "mtx_desc[52]", "mtx_desc[53]", "mtx_desc[54]", "mtx_desc[55]",
  "mtx_desc[56]", "mtx_desc[57]", "mtx_desc[58]", "mtx_desc[59]", "mtx_desc[60]", "mtx_desc[61]",
  "mtx_desc[62]", "mtx_desc[63]",
  "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "fields that the interface defines as ignored: the descriptor's zero fields and write data above the widest writable register field"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
reason = "asynchronous reset inputs, each with its own synchronizer that asserts at once and releases on its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.req_level*"]
reason = "request level of the register port, from mgmt_clk into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack_level*"]
reason = "acknowledge level of the register port, from the core into mgmt_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_run*"]
reason = "the core's stretched reset level, which the mgmt half watches to answer the host while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.hold_write*", "u_mgmt.hold_addr*", "u_mgmt.hold_wdata*"]
reason = "request held from the request to the acknowledge; the core loads it only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data*"]
reason = "read data held from the acknowledge until the request falls; the mgmt half loads it only after the synchronized acknowledge"

# A second bench of the tile, at its ports only: lane products far above the
# largest number, and a core reset while the lanes hold products
# (Lomami-SGS verification plan, section "Extra tile bench").
[[extra_bench]]
top = "tile_extra_tb"
files = ["tests/unit/tile/tile_extra_tb.sv"]
plusargs = ["+test=overflow", "+test=reset_busy +seed=1"]

# Known faults that the extra bench must catch at the tile's ports, at both sizes
[[fault]]
patch = "tests/faults/fp32_mul_underflow_bit.patch"
command = "tests/unit/tile/run_extra.sh"
says = "overflow: 3 of 16 rows of x differ"

[[fault]]
patch = "tests/faults/lane_reduce_valid_reset.patch"
command = "tests/unit/tile/run_extra.sh"
says = "after a core reset with no block since, expected 0"

# Bumps: a 36 um array over the die, VDD and VSS in a checkerboard, so that
# bumps of one rail stand 51 um apart. Each bump feeds the M9 straps of its
# rail under its 16 um pad. The array covers the die of the partitions'
# current outlines (322 x 322 um).
[power]
sources.VDD = [
  ["M9", 19.98, 15.0],
  ["M9", 95.58, 15.0],
  ["M9", 160.38, 15.0], ["M9", 171.18, 15.0],
  ["M9", 235.98, 15.0],
  ["M9", 311.58, 15.0],
  ["M9", 52.38, 51.0], ["M9", 63.18, 51.0],
  ["M9", 127.98, 51.0],
  ["M9", 203.58, 51.0],
  ["M9", 268.38, 51.0], ["M9", 279.18, 51.0],
  ["M9", 19.98, 87.0],
  ["M9", 95.58, 87.0],
  ["M9", 160.38, 87.0], ["M9", 171.18, 87.0],
  ["M9", 235.98, 87.0],
  ["M9", 311.58, 87.0],
  ["M9", 52.38, 123.0], ["M9", 63.18, 123.0],
  ["M9", 127.98, 123.0],
  ["M9", 203.58, 123.0],
  ["M9", 268.38, 123.0], ["M9", 279.18, 123.0],
  ["M9", 19.98, 159.0],
  ["M9", 95.58, 159.0],
  ["M9", 160.38, 159.0], ["M9", 171.18, 159.0],
  ["M9", 235.98, 159.0],
  ["M9", 311.58, 159.0],
  ["M9", 52.38, 195.0], ["M9", 63.18, 195.0],
  ["M9", 127.98, 195.0],
  ["M9", 203.58, 195.0],
  ["M9", 268.38, 195.0], ["M9", 279.18, 195.0],
  ["M9", 19.98, 231.0],
  ["M9", 95.58, 231.0],
  ["M9", 160.38, 231.0], ["M9", 171.18, 231.0],
  ["M9", 235.98, 231.0],
  ["M9", 311.58, 231.0],
  ["M9", 52.38, 267.0], ["M9", 63.18, 267.0],
  ["M9", 127.98, 267.0],
  ["M9", 203.58, 267.0],
  ["M9", 268.38, 267.0], ["M9", 279.18, 267.0],
  ["M9", 19.98, 303.0],
  ["M9", 95.58, 303.0],
  ["M9", 160.38, 303.0], ["M9", 171.18, 303.0],
  ["M9", 235.98, 303.0],
  ["M9", 311.58, 303.0],
]
sources.VSS = [
  ["M9", 57.78, 15.0],
  ["M9", 122.58, 15.0], ["M9", 133.38, 15.0],
  ["M9", 198.18, 15.0], ["M9", 208.98, 15.0],
  ["M9", 273.78, 15.0],
  ["M9", 14.58, 51.0], ["M9", 25.38, 51.0],
  ["M9", 90.18, 51.0], ["M9", 100.98, 51.0],
  ["M9", 165.78, 51.0],
  ["M9", 230.58, 51.0], ["M9", 241.38, 51.0],
  ["M9", 306.18, 51.0], ["M9", 316.98, 51.0],
  ["M9", 57.78, 87.0],
  ["M9", 122.58, 87.0], ["M9", 133.38, 87.0],
  ["M9", 198.18, 87.0], ["M9", 208.98, 87.0],
  ["M9", 273.78, 87.0],
  ["M9", 14.58, 123.0], ["M9", 25.38, 123.0],
  ["M9", 90.18, 123.0], ["M9", 100.98, 123.0],
  ["M9", 165.78, 123.0],
  ["M9", 230.58, 123.0], ["M9", 241.38, 123.0],
  ["M9", 306.18, 123.0], ["M9", 316.98, 123.0],
  ["M9", 57.78, 159.0],
  ["M9", 122.58, 159.0], ["M9", 133.38, 159.0],
  ["M9", 198.18, 159.0], ["M9", 208.98, 159.0],
  ["M9", 273.78, 159.0],
  ["M9", 14.58, 195.0], ["M9", 25.38, 195.0],
  ["M9", 90.18, 195.0], ["M9", 100.98, 195.0],
  ["M9", 165.78, 195.0],
  ["M9", 230.58, 195.0], ["M9", 241.38, 195.0],
  ["M9", 306.18, 195.0], ["M9", 316.98, 195.0],
  ["M9", 57.78, 231.0],
  ["M9", 122.58, 231.0], ["M9", 133.38, 231.0],
  ["M9", 198.18, 231.0], ["M9", 208.98, 231.0],
  ["M9", 273.78, 231.0],
  ["M9", 14.58, 267.0], ["M9", 25.38, 267.0],
  ["M9", 90.18, 267.0], ["M9", 100.98, 267.0],
  ["M9", 165.78, 267.0],
  ["M9", 230.58, 267.0], ["M9", 241.38, 267.0],
  ["M9", 306.18, 267.0], ["M9", 316.98, 267.0],
  ["M9", 57.78, 303.0],
  ["M9", 122.58, 303.0], ["M9", 133.38, 303.0],
  ["M9", 198.18, 303.0], ["M9", 208.98, 303.0],
  ["M9", 273.78, 303.0],
]
