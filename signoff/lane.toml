include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/lane/base/6_final.odb"
gds = "build/lane/results/asap7/lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before placement and are stitched into chains after it; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["flow/lane/func.sdc", "flow/lane/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/shift.sdc", "flow/lane/lane.sdc"]

# Port budgets of the first top floorplan: every port is registered on both
# sides, and the top's flop and wire take 0.55 ns of the 1.25 ns station.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
