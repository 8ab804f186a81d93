include = "signoff/wacc_slice.limits.toml"
design = "$design"
# the final revision runs as wacc_slice_final, so that runs/signoff.csv records both revisions
name = "$name"

[vars]
name = "wacc_slice"
build_root = "build"
design = "designs/wacc_slice.json"

[files]
synth = "$build_root/wacc_slice/1_synth.v"
odb = "$build_root/wacc_slice/final.odb"
gds = "$build_root/wacc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wacc_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wacc_slice.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# the slice is tested where it stands, so the bench builds the top's tile buffer too
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# port budgets of the partition: 60% of the period belongs to the top, since every slice port
# is registered within 20 um of its pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
