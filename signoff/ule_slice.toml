include = "signoff/ule_slice.limits.toml"
design = "designs/ule_slice.json"

[vars]
layout = "build/ule_slice"

[files]
synth = "build/syn/ule_slice/ule_slice.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# memories, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/ule_slice.sdc"]
vars = { TIMING_VIEW = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/ule_slice.sdc"]
vars = { TIMING_VIEW = "0" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement"

# spine edge: the slice takes inputs into flops at the pins and drives outputs from flops
[[timing.port]]
name = ["req_*", "rsp_*", "cmt_*", "cfg_*", "sts_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

# structure
[[allow]]
what = "constant_output"
names = ["sts_entries"]
reason = "sts_entries reports the build's scoreboard size (SB_ENTRIES) to the top's CAPS register, so it is constant by design"
