include = "signoff/hrw_top.limits.toml"
design = "designs/hrw_top.json"
patience = 4

[files]
synth = "build/hrw_top/1_synth.v"
odb = "build/hrw_top/6_final.odb"
gds = "build/hrw_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrw_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "hrw_slice"
lef = "build/hrw_slice/hrw_slice.lef"
gds = "build/hrw_slice/6_final.gds"
lib = { slow = "build/hrw_slice/hrw_slice_slow.lib", fast = "build/hrw_slice/hrw_slice_fast.lib", typical = "build/hrw_slice/hrw_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties the top's own scan_out bits low"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
