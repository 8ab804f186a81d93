include = "signoff/wacc.limits.toml"
design = "designs/wacc.json"
patience = 4

[vars]
slice_views = "build/wacc_slice/views"

[files]
synth = "build/wacc/1_synth.v"
odb = "build/wacc/final.odb"
gds = "build/wacc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wacc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wacc.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "wacc_slice"
lef = "$slice_views/wacc_slice.lef"
gds = "build/wacc_slice/final.gds"
lib = { slow = "$slice_views/wacc_slice_slow.lib", typical = "$slice_views/wacc_slice_typical.lib", fast = "$slice_views/wacc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register file has no protection levels, so the access type is not decoded"
