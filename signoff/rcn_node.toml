include = "signoff/rcn_node.limits.toml"
design = "designs/rcn_node.json"
patience = 3

[files]
synth = "build/rcn_node/1_synth.v"
def = "build/rcn_node/final.def"
gds = "build/rcn_node/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "rcn_slice"
lef = "build/rcn_slice/views/rcn_slice.lef"
gds = "build/rcn_slice/final.gds"
lib = { slow = "build/rcn_slice/views/rcn_slice_slow.lib", typical = "build/rcn_slice/views/rcn_slice_typical.lib", fast = "build/rcn_slice/views/rcn_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/rcn_node_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rcn_node_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan and global placement"
