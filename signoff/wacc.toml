include = "signoff/wacc.limits.toml"
design = "$design"
# the final revision runs as wacc_final, so that runs/signoff.csv records both revisions
name = "$name"
patience = 4

[vars]
name = "wacc"
build_root = "build"
slice_views = "$build_root/wacc_slice/views"
design = "designs/wacc.json"

[files]
synth = "$build_root/wacc/1_synth.v"
odb = "$build_root/wacc/final.odb"
gds = "$build_root/wacc/final.gds"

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
gds = "$build_root/wacc_slice/final.gds"
# the slice's own run of the same revision
report = "$build_root/signoff/wacc_slice/report.json"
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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[3]"]
reason = "no writable field lies above bit 16 (STATUS.SEQ_ERR clear), so synthesis removes the bridge's upper write-data bits and the top byte strobe"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, asserted and released through two-stage synchronizers in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset input, asserted and released through two-stage synchronizers in each clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "asynchronous reset inputs into the same two-stage synchronizers as in func; the synchronizers are no scan flops, so shift mode leaves them as they are"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_registers.acknowledge"]
reason = "four-phase handshake of the APB bridge, two stages on each side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_address", "u_apb_bridge.access_write", "u_apb_bridge.access_data", "u_apb_bridge.access_strobe"]
reason = "held in the bridge from request to acknowledge; the register file reads them only once the request synchronizer has toggled"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
reason = "held in the register file until the next request; the bridge samples them only once the acknowledge synchronizer has toggled"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data enters the slices' chains only in shift mode, which times it; in func mode scan_en is held low"
