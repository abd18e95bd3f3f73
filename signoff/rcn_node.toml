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

[power]
# Bump feed points, three on the M9 strap under each bump of a 35 um grid for each rail. Written from
# the power grid stage by flow/rcn_node/power_sources.py.
sources.VDD = [
  ["M9", 14.046, 3.151], ["M9", 14.046, 8.750], ["M9", 14.046, 16.750], ["M9", 49.046, 3.151],
  ["M9", 49.046, 8.750], ["M9", 49.046, 16.750], ["M9", 84.046, 3.151], ["M9", 84.046, 8.750],
  ["M9", 84.046, 16.750], ["M9", 119.046, 3.151], ["M9", 119.046, 8.750], ["M9", 119.046, 16.750],
  ["M9", 154.046, 3.151], ["M9", 154.046, 8.750], ["M9", 154.046, 16.750], ["M9", 189.046, 3.151],
  ["M9", 189.046, 8.750], ["M9", 189.046, 16.750], ["M9", 224.046, 3.151], ["M9", 224.046, 8.750],
  ["M9", 224.046, 16.750], ["M9", 259.046, 3.151], ["M9", 259.046, 8.750], ["M9", 259.046, 16.750],
  ["M9", 294.046, 3.151], ["M9", 294.046, 8.750], ["M9", 294.046, 16.750], ["M9", 329.046, 3.151],
  ["M9", 329.046, 8.750], ["M9", 329.046, 16.750], ["M9", 364.046, 3.151], ["M9", 364.046, 8.750],
  ["M9", 364.046, 16.750], ["M9", 14.046, 35.750], ["M9", 14.046, 43.750], ["M9", 14.046, 51.750],
  ["M9", 49.046, 35.750], ["M9", 49.046, 43.750], ["M9", 49.046, 51.750], ["M9", 84.046, 35.750],
  ["M9", 84.046, 43.750], ["M9", 84.046, 51.750], ["M9", 119.046, 35.750], ["M9", 119.046, 43.750],
  ["M9", 119.046, 51.750], ["M9", 154.046, 35.750], ["M9", 154.046, 43.750], ["M9", 154.046, 51.750],
  ["M9", 189.046, 35.750], ["M9", 189.046, 43.750], ["M9", 189.046, 51.750], ["M9", 224.046, 35.750],
  ["M9", 224.046, 43.750], ["M9", 224.046, 51.750], ["M9", 259.046, 35.750], ["M9", 259.046, 43.750],
  ["M9", 259.046, 51.750], ["M9", 294.046, 35.750], ["M9", 294.046, 43.750], ["M9", 294.046, 51.750],
  ["M9", 329.046, 35.750], ["M9", 329.046, 43.750], ["M9", 329.046, 51.750], ["M9", 364.046, 35.750],
  ["M9", 364.046, 43.750], ["M9", 364.046, 51.750], ["M9", 14.046, 70.750], ["M9", 14.046, 78.750],
  ["M9", 14.046, 86.750], ["M9", 49.046, 70.750], ["M9", 49.046, 78.750], ["M9", 49.046, 86.750],
  ["M9", 84.046, 70.750], ["M9", 84.046, 78.750], ["M9", 84.046, 86.750], ["M9", 119.046, 70.750],
  ["M9", 119.046, 78.750], ["M9", 119.046, 86.750], ["M9", 154.046, 70.750], ["M9", 154.046, 78.750],
  ["M9", 154.046, 86.750], ["M9", 189.046, 70.750], ["M9", 189.046, 78.750], ["M9", 189.046, 86.750],
  ["M9", 224.046, 70.750], ["M9", 224.046, 78.750], ["M9", 224.046, 86.750], ["M9", 259.046, 70.750],
  ["M9", 259.046, 78.750], ["M9", 259.046, 86.750], ["M9", 294.046, 70.750], ["M9", 294.046, 78.750],
  ["M9", 294.046, 86.750], ["M9", 329.046, 70.750], ["M9", 329.046, 78.750], ["M9", 329.046, 86.750],
  ["M9", 364.046, 70.750], ["M9", 364.046, 78.750], ["M9", 364.046, 86.750], ["M9", 14.046, 105.750],
  ["M9", 14.046, 113.750], ["M9", 14.046, 121.750], ["M9", 49.046, 105.750], ["M9", 49.046, 113.750],
  ["M9", 49.046, 121.750], ["M9", 84.046, 105.750], ["M9", 84.046, 113.750], ["M9", 84.046, 121.750],
  ["M9", 119.046, 105.750], ["M9", 119.046, 113.750], ["M9", 119.046, 121.750], ["M9", 154.046, 105.750],
  ["M9", 154.046, 113.750], ["M9", 154.046, 121.750], ["M9", 189.046, 105.750], ["M9", 189.046, 113.750],
  ["M9", 189.046, 121.750], ["M9", 224.046, 105.750], ["M9", 224.046, 113.750], ["M9", 224.046, 121.750],
  ["M9", 259.046, 105.750], ["M9", 259.046, 113.750], ["M9", 259.046, 121.750], ["M9", 294.046, 105.750],
  ["M9", 294.046, 113.750], ["M9", 294.046, 121.750], ["M9", 329.046, 105.750], ["M9", 329.046, 113.750],
  ["M9", 329.046, 121.750], ["M9", 364.046, 105.750], ["M9", 364.046, 113.750], ["M9", 364.046, 121.750],
  ["M9", 14.046, 140.750], ["M9", 14.046, 148.750], ["M9", 14.046, 156.750], ["M9", 49.046, 140.750],
  ["M9", 49.046, 148.750], ["M9", 49.046, 156.750], ["M9", 84.046, 140.750], ["M9", 84.046, 148.750],
  ["M9", 84.046, 156.750], ["M9", 119.046, 140.750], ["M9", 119.046, 148.750], ["M9", 119.046, 156.750],
  ["M9", 154.046, 140.750], ["M9", 154.046, 148.750], ["M9", 154.046, 156.750], ["M9", 189.046, 140.750],
  ["M9", 189.046, 148.750], ["M9", 189.046, 156.750], ["M9", 224.046, 140.750], ["M9", 224.046, 148.750],
  ["M9", 224.046, 156.750], ["M9", 259.046, 140.750], ["M9", 259.046, 148.750], ["M9", 259.046, 156.750],
  ["M9", 294.046, 140.750], ["M9", 294.046, 148.750], ["M9", 294.046, 156.750], ["M9", 329.046, 140.750],
  ["M9", 329.046, 148.750], ["M9", 329.046, 156.750], ["M9", 364.046, 140.750], ["M9", 364.046, 148.750],
  ["M9", 364.046, 156.750], ["M9", 14.046, 175.750], ["M9", 14.046, 183.750], ["M9", 14.046, 191.750],
  ["M9", 49.046, 175.750], ["M9", 49.046, 183.750], ["M9", 49.046, 191.750], ["M9", 84.046, 175.750],
  ["M9", 84.046, 183.750], ["M9", 84.046, 191.750], ["M9", 119.046, 175.750], ["M9", 119.046, 183.750],
  ["M9", 119.046, 191.750], ["M9", 154.046, 175.750], ["M9", 154.046, 183.750], ["M9", 154.046, 191.750],
  ["M9", 189.046, 175.750], ["M9", 189.046, 183.750], ["M9", 189.046, 191.750], ["M9", 224.046, 175.750],
  ["M9", 224.046, 183.750], ["M9", 224.046, 191.750], ["M9", 259.046, 175.750], ["M9", 259.046, 183.750],
  ["M9", 259.046, 191.750], ["M9", 294.046, 175.750], ["M9", 294.046, 183.750], ["M9", 294.046, 191.750],
  ["M9", 329.046, 175.750], ["M9", 329.046, 183.750], ["M9", 329.046, 191.750], ["M9", 364.046, 175.750],
  ["M9", 364.046, 183.750], ["M9", 364.046, 191.750], ["M9", 14.046, 210.750], ["M9", 14.046, 218.750],
  ["M9", 14.046, 226.750], ["M9", 49.046, 210.750], ["M9", 49.046, 218.750], ["M9", 49.046, 226.750],
  ["M9", 84.046, 210.750], ["M9", 84.046, 218.750], ["M9", 84.046, 226.750], ["M9", 119.046, 210.750],
  ["M9", 119.046, 218.750], ["M9", 119.046, 226.750], ["M9", 154.046, 210.750], ["M9", 154.046, 218.750],
  ["M9", 154.046, 226.750], ["M9", 189.046, 210.750], ["M9", 189.046, 218.750], ["M9", 189.046, 226.750],
  ["M9", 224.046, 210.750], ["M9", 224.046, 218.750], ["M9", 224.046, 226.750], ["M9", 259.046, 210.750],
  ["M9", 259.046, 218.750], ["M9", 259.046, 226.750], ["M9", 294.046, 210.750], ["M9", 294.046, 218.750],
  ["M9", 294.046, 226.750], ["M9", 329.046, 210.750], ["M9", 329.046, 218.750], ["M9", 329.046, 226.750],
  ["M9", 364.046, 210.750], ["M9", 364.046, 218.750], ["M9", 364.046, 226.750],
]
sources.VSS = [
  ["M9", 22.796, 18.250], ["M9", 22.796, 26.250], ["M9", 22.796, 34.250], ["M9", 57.796, 18.250],
  ["M9", 57.796, 26.250], ["M9", 57.796, 34.250], ["M9", 92.796, 18.250], ["M9", 92.796, 26.250],
  ["M9", 92.796, 34.250], ["M9", 127.796, 18.250], ["M9", 127.796, 26.250], ["M9", 127.796, 34.250],
  ["M9", 162.796, 18.250], ["M9", 162.796, 26.250], ["M9", 162.796, 34.250], ["M9", 197.796, 18.250],
  ["M9", 197.796, 26.250], ["M9", 197.796, 34.250], ["M9", 232.796, 18.250], ["M9", 232.796, 26.250],
  ["M9", 232.796, 34.250], ["M9", 267.796, 18.250], ["M9", 267.796, 26.250], ["M9", 267.796, 34.250],
  ["M9", 302.796, 18.250], ["M9", 302.796, 26.250], ["M9", 302.796, 34.250], ["M9", 337.796, 18.250],
  ["M9", 337.796, 26.250], ["M9", 337.796, 34.250], ["M9", 372.796, 18.250], ["M9", 372.796, 26.250],
  ["M9", 372.796, 34.250], ["M9", 22.796, 53.250], ["M9", 22.796, 61.250], ["M9", 22.796, 69.250],
  ["M9", 57.796, 53.250], ["M9", 57.796, 61.250], ["M9", 57.796, 69.250], ["M9", 92.796, 53.250],
  ["M9", 92.796, 61.250], ["M9", 92.796, 69.250], ["M9", 127.796, 53.250], ["M9", 127.796, 61.250],
  ["M9", 127.796, 69.250], ["M9", 162.796, 53.250], ["M9", 162.796, 61.250], ["M9", 162.796, 69.250],
  ["M9", 197.796, 53.250], ["M9", 197.796, 61.250], ["M9", 197.796, 69.250], ["M9", 232.796, 53.250],
  ["M9", 232.796, 61.250], ["M9", 232.796, 69.250], ["M9", 267.796, 53.250], ["M9", 267.796, 61.250],
  ["M9", 267.796, 69.250], ["M9", 302.796, 53.250], ["M9", 302.796, 61.250], ["M9", 302.796, 69.250],
  ["M9", 337.796, 53.250], ["M9", 337.796, 61.250], ["M9", 337.796, 69.250], ["M9", 372.796, 53.250],
  ["M9", 372.796, 61.250], ["M9", 372.796, 69.250], ["M9", 22.796, 88.250], ["M9", 22.796, 96.250],
  ["M9", 22.796, 104.250], ["M9", 57.796, 88.250], ["M9", 57.796, 96.250], ["M9", 57.796, 104.250],
  ["M9", 92.796, 88.250], ["M9", 92.796, 96.250], ["M9", 92.796, 104.250], ["M9", 127.796, 88.250],
  ["M9", 127.796, 96.250], ["M9", 127.796, 104.250], ["M9", 162.796, 88.250], ["M9", 162.796, 96.250],
  ["M9", 162.796, 104.250], ["M9", 197.796, 88.250], ["M9", 197.796, 96.250], ["M9", 197.796, 104.250],
  ["M9", 232.796, 88.250], ["M9", 232.796, 96.250], ["M9", 232.796, 104.250], ["M9", 267.796, 88.250],
  ["M9", 267.796, 96.250], ["M9", 267.796, 104.250], ["M9", 302.796, 88.250], ["M9", 302.796, 96.250],
  ["M9", 302.796, 104.250], ["M9", 337.796, 88.250], ["M9", 337.796, 96.250], ["M9", 337.796, 104.250],
  ["M9", 372.796, 88.250], ["M9", 372.796, 96.250], ["M9", 372.796, 104.250], ["M9", 22.796, 123.250],
  ["M9", 22.796, 131.250], ["M9", 22.796, 139.250], ["M9", 57.796, 123.250], ["M9", 57.796, 131.250],
  ["M9", 57.796, 139.250], ["M9", 92.796, 123.250], ["M9", 92.796, 131.250], ["M9", 92.796, 139.250],
  ["M9", 127.796, 123.250], ["M9", 127.796, 131.250], ["M9", 127.796, 139.250], ["M9", 162.796, 123.250],
  ["M9", 162.796, 131.250], ["M9", 162.796, 139.250], ["M9", 197.796, 123.250], ["M9", 197.796, 131.250],
  ["M9", 197.796, 139.250], ["M9", 232.796, 123.250], ["M9", 232.796, 131.250], ["M9", 232.796, 139.250],
  ["M9", 267.796, 123.250], ["M9", 267.796, 131.250], ["M9", 267.796, 139.250], ["M9", 302.796, 123.250],
  ["M9", 302.796, 131.250], ["M9", 302.796, 139.250], ["M9", 337.796, 123.250], ["M9", 337.796, 131.250],
  ["M9", 337.796, 139.250], ["M9", 372.796, 123.250], ["M9", 372.796, 131.250], ["M9", 372.796, 139.250],
  ["M9", 22.796, 158.250], ["M9", 22.796, 166.250], ["M9", 22.796, 174.250], ["M9", 57.796, 158.250],
  ["M9", 57.796, 166.250], ["M9", 57.796, 174.250], ["M9", 92.796, 158.250], ["M9", 92.796, 166.250],
  ["M9", 92.796, 174.250], ["M9", 127.796, 158.250], ["M9", 127.796, 166.250], ["M9", 127.796, 174.250],
  ["M9", 162.796, 158.250], ["M9", 162.796, 166.250], ["M9", 162.796, 174.250], ["M9", 197.796, 158.250],
  ["M9", 197.796, 166.250], ["M9", 197.796, 174.250], ["M9", 232.796, 158.250], ["M9", 232.796, 166.250],
  ["M9", 232.796, 174.250], ["M9", 267.796, 158.250], ["M9", 267.796, 166.250], ["M9", 267.796, 174.250],
  ["M9", 302.796, 158.250], ["M9", 302.796, 166.250], ["M9", 302.796, 174.250], ["M9", 337.796, 158.250],
  ["M9", 337.796, 166.250], ["M9", 337.796, 174.250], ["M9", 372.796, 158.250], ["M9", 372.796, 166.250],
  ["M9", 372.796, 174.250], ["M9", 22.796, 193.250], ["M9", 22.796, 201.250], ["M9", 22.796, 209.250],
  ["M9", 57.796, 193.250], ["M9", 57.796, 201.250], ["M9", 57.796, 209.250], ["M9", 92.796, 193.250],
  ["M9", 92.796, 201.250], ["M9", 92.796, 209.250], ["M9", 127.796, 193.250], ["M9", 127.796, 201.250],
  ["M9", 127.796, 209.250], ["M9", 162.796, 193.250], ["M9", 162.796, 201.250], ["M9", 162.796, 209.250],
  ["M9", 197.796, 193.250], ["M9", 197.796, 201.250], ["M9", 197.796, 209.250], ["M9", 232.796, 193.250],
  ["M9", 232.796, 201.250], ["M9", 232.796, 209.250], ["M9", 267.796, 193.250], ["M9", 267.796, 201.250],
  ["M9", 267.796, 209.250], ["M9", 302.796, 193.250], ["M9", 302.796, 201.250], ["M9", 302.796, 209.250],
  ["M9", 337.796, 193.250], ["M9", 337.796, 201.250], ["M9", 337.796, 209.250], ["M9", 372.796, 193.250],
  ["M9", 372.796, 201.250], ["M9", 372.796, 209.250],
]
