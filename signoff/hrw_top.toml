include = "signoff/hrw_top.limits.toml"
design = "designs/hrw_top.json"
patience = 4

[vars]
slice_views = "build/hrw_slice"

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

# Ports the specification leaves to the team: lite_phase and, in shift, the
# scan ports; every port gets the driver and load that the SDC sets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "hrw_slice"
lef = "$slice_views/hrw_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/hrw_slice_slow.lib", fast = "$slice_views/hrw_slice_fast.lib", typical = "$slice_views/hrw_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties the top's own scan_out bits low"

[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
