include = "signoff/jam_lane.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/jam_lane.v"
def = "build/flow/final/jam_lane.def"
gds = "build/flow/final/jam_lane.gds"

# the project's own macro models: the kit's fakeram models write by OR, and its
# register file model has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/jam_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched in the layout"
