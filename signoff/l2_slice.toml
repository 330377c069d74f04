include = "signoff/l2_slice.limits.toml"
design = "design.json"

[files]
synth = "build/l2_slice/synth/l2_slice.v"
def = "build/l2_slice/final/l2_slice.def"
gds = "build/l2_slice/final/l2_slice.gds"

[[mode]]
name = "func"
sdc = ["flow/l2_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l2_slice.shift.sdc"]

# own models where the kit's view has none or other ports
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after the floorplan"
