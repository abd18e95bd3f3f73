include = "signoff/rcn_node.limits.toml"
design = "designs/rcn_node.json"
patience = 3

[files]
synth = "build/rcn_node/1_synth.v"
def = "build/rcn_node/eco/final.def"
gds = "build/rcn_node/eco/final.gds"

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
  ["M9", 10.696, 3.750], ["M9", 10.696, 8.750], ["M9", 10.696, 13.750], ["M9", 5.096, 3.750],
  ["M9", 5.096, 8.750], ["M9", 5.096, 13.750], ["M9", 49.896, 3.750], ["M9", 49.896, 8.750],
  ["M9", 49.896, 13.750], ["M9", 44.296, 3.750], ["M9", 44.296, 8.750], ["M9", 44.296, 13.750],
  ["M9", 38.696, 3.750], ["M9", 38.696, 8.750], ["M9", 38.696, 13.750], ["M9", 83.496, 3.750],
  ["M9", 83.496, 8.750], ["M9", 83.496, 13.750], ["M9", 77.896, 3.750], ["M9", 77.896, 8.750],
  ["M9", 77.896, 13.750], ["M9", 72.296, 3.750], ["M9", 72.296, 8.750], ["M9", 72.296, 13.750],
  ["M9", 117.096, 3.750], ["M9", 117.096, 8.750], ["M9", 117.096, 13.750], ["M9", 111.496, 3.750],
  ["M9", 111.496, 8.750], ["M9", 111.496, 13.750], ["M9", 150.696, 3.750], ["M9", 150.696, 8.750],
  ["M9", 150.696, 13.750], ["M9", 145.096, 3.750], ["M9", 145.096, 8.750], ["M9", 145.096, 13.750],
  ["M9", 189.896, 3.750], ["M9", 189.896, 8.750], ["M9", 189.896, 13.750], ["M9", 184.296, 3.750],
  ["M9", 184.296, 8.750], ["M9", 184.296, 13.750], ["M9", 178.696, 3.750], ["M9", 178.696, 8.750],
  ["M9", 178.696, 13.750], ["M9", 223.496, 3.750], ["M9", 223.496, 8.750], ["M9", 223.496, 13.750],
  ["M9", 217.896, 3.750], ["M9", 217.896, 8.750], ["M9", 217.896, 13.750], ["M9", 212.296, 3.750],
  ["M9", 212.296, 8.750], ["M9", 212.296, 13.750], ["M9", 257.096, 3.750], ["M9", 257.096, 8.750],
  ["M9", 257.096, 13.750], ["M9", 251.496, 3.750], ["M9", 251.496, 8.750], ["M9", 251.496, 13.750],
  ["M9", 290.696, 3.750], ["M9", 290.696, 8.750], ["M9", 290.696, 13.750], ["M9", 285.096, 3.750],
  ["M9", 285.096, 8.750], ["M9", 285.096, 13.750], ["M9", 329.896, 3.750], ["M9", 329.896, 8.750],
  ["M9", 329.896, 13.750], ["M9", 324.296, 3.750], ["M9", 324.296, 8.750], ["M9", 324.296, 13.750],
  ["M9", 318.696, 3.750], ["M9", 318.696, 8.750], ["M9", 318.696, 13.750], ["M9", 363.496, 3.750],
  ["M9", 363.496, 8.750], ["M9", 363.496, 13.750], ["M9", 357.896, 3.750], ["M9", 357.896, 8.750],
  ["M9", 357.896, 13.750], ["M9", 352.296, 3.750], ["M9", 352.296, 8.750], ["M9", 352.296, 13.750],
  ["M9", 397.096, 3.750], ["M9", 397.096, 8.750], ["M9", 397.096, 13.750], ["M9", 391.496, 3.750],
  ["M9", 391.496, 8.750], ["M9", 391.496, 13.750], ["M9", 10.696, 38.750], ["M9", 10.696, 43.750],
  ["M9", 10.696, 48.750], ["M9", 5.096, 38.750], ["M9", 5.096, 43.750], ["M9", 5.096, 48.750],
  ["M9", 49.896, 38.750], ["M9", 49.896, 43.750], ["M9", 49.896, 48.750], ["M9", 44.296, 38.750],
  ["M9", 44.296, 43.750], ["M9", 44.296, 48.750], ["M9", 38.696, 38.750], ["M9", 38.696, 43.750],
  ["M9", 38.696, 48.750], ["M9", 83.496, 38.750], ["M9", 83.496, 43.750], ["M9", 83.496, 48.750],
  ["M9", 77.896, 38.750], ["M9", 77.896, 43.750], ["M9", 77.896, 48.750], ["M9", 72.296, 38.750],
  ["M9", 72.296, 43.750], ["M9", 72.296, 48.750], ["M9", 117.096, 38.750], ["M9", 117.096, 43.750],
  ["M9", 117.096, 48.750], ["M9", 111.496, 38.750], ["M9", 111.496, 43.750], ["M9", 111.496, 48.750],
  ["M9", 150.696, 38.750], ["M9", 150.696, 43.750], ["M9", 150.696, 48.750], ["M9", 145.096, 38.750],
  ["M9", 145.096, 43.750], ["M9", 145.096, 48.750], ["M9", 189.896, 38.750], ["M9", 189.896, 43.750],
  ["M9", 189.896, 48.750], ["M9", 184.296, 38.750], ["M9", 184.296, 43.750], ["M9", 184.296, 48.750],
  ["M9", 178.696, 38.750], ["M9", 178.696, 43.750], ["M9", 178.696, 48.750], ["M9", 223.496, 38.750],
  ["M9", 223.496, 43.750], ["M9", 223.496, 48.750], ["M9", 217.896, 38.750], ["M9", 217.896, 43.750],
  ["M9", 217.896, 48.750], ["M9", 212.296, 38.750], ["M9", 212.296, 43.750], ["M9", 212.296, 48.750],
  ["M9", 257.096, 38.750], ["M9", 257.096, 43.750], ["M9", 257.096, 48.750], ["M9", 251.496, 38.750],
  ["M9", 251.496, 43.750], ["M9", 251.496, 48.750], ["M9", 290.696, 38.750], ["M9", 290.696, 43.750],
  ["M9", 290.696, 48.750], ["M9", 285.096, 38.750], ["M9", 285.096, 43.750], ["M9", 285.096, 48.750],
  ["M9", 329.896, 38.750], ["M9", 329.896, 43.750], ["M9", 329.896, 48.750], ["M9", 324.296, 38.750],
  ["M9", 324.296, 43.750], ["M9", 324.296, 48.750], ["M9", 318.696, 38.750], ["M9", 318.696, 43.750],
  ["M9", 318.696, 48.750], ["M9", 363.496, 38.750], ["M9", 363.496, 43.750], ["M9", 363.496, 48.750],
  ["M9", 357.896, 38.750], ["M9", 357.896, 43.750], ["M9", 357.896, 48.750], ["M9", 352.296, 38.750],
  ["M9", 352.296, 43.750], ["M9", 352.296, 48.750], ["M9", 397.096, 38.750], ["M9", 397.096, 43.750],
  ["M9", 397.096, 48.750], ["M9", 391.496, 38.750], ["M9", 391.496, 43.750], ["M9", 391.496, 48.750],
  ["M9", 10.696, 73.750], ["M9", 10.696, 78.750], ["M9", 10.696, 83.750], ["M9", 5.096, 73.750],
  ["M9", 5.096, 78.750], ["M9", 5.096, 83.750], ["M9", 49.896, 73.750], ["M9", 49.896, 78.750],
  ["M9", 49.896, 83.750], ["M9", 44.296, 73.750], ["M9", 44.296, 78.750], ["M9", 44.296, 83.750],
  ["M9", 38.696, 73.750], ["M9", 38.696, 78.750], ["M9", 38.696, 83.750], ["M9", 83.496, 73.750],
  ["M9", 83.496, 78.750], ["M9", 83.496, 83.750], ["M9", 77.896, 73.750], ["M9", 77.896, 78.750],
  ["M9", 77.896, 83.750], ["M9", 72.296, 73.750], ["M9", 72.296, 78.750], ["M9", 72.296, 83.750],
  ["M9", 117.096, 73.750], ["M9", 117.096, 78.750], ["M9", 117.096, 83.750], ["M9", 111.496, 73.750],
  ["M9", 111.496, 78.750], ["M9", 111.496, 83.750], ["M9", 150.696, 73.750], ["M9", 150.696, 78.750],
  ["M9", 150.696, 83.750], ["M9", 145.096, 73.750], ["M9", 145.096, 78.750], ["M9", 145.096, 83.750],
  ["M9", 189.896, 73.750], ["M9", 189.896, 78.750], ["M9", 189.896, 83.750], ["M9", 184.296, 73.750],
  ["M9", 184.296, 78.750], ["M9", 184.296, 83.750], ["M9", 178.696, 73.750], ["M9", 178.696, 78.750],
  ["M9", 178.696, 83.750], ["M9", 223.496, 73.750], ["M9", 223.496, 78.750], ["M9", 223.496, 83.750],
  ["M9", 217.896, 73.750], ["M9", 217.896, 78.750], ["M9", 217.896, 83.750], ["M9", 212.296, 73.750],
  ["M9", 212.296, 78.750], ["M9", 212.296, 83.750], ["M9", 257.096, 73.750], ["M9", 257.096, 78.750],
  ["M9", 257.096, 83.750], ["M9", 251.496, 73.750], ["M9", 251.496, 78.750], ["M9", 251.496, 83.750],
  ["M9", 290.696, 73.750], ["M9", 290.696, 78.750], ["M9", 290.696, 83.750], ["M9", 285.096, 73.750],
  ["M9", 285.096, 78.750], ["M9", 285.096, 83.750], ["M9", 329.896, 73.750], ["M9", 329.896, 78.750],
  ["M9", 329.896, 83.750], ["M9", 324.296, 73.750], ["M9", 324.296, 78.750], ["M9", 324.296, 83.750],
  ["M9", 318.696, 73.750], ["M9", 318.696, 78.750], ["M9", 318.696, 83.750], ["M9", 363.496, 73.750],
  ["M9", 363.496, 78.750], ["M9", 363.496, 83.750], ["M9", 357.896, 73.750], ["M9", 357.896, 78.750],
  ["M9", 357.896, 83.750], ["M9", 352.296, 73.750], ["M9", 352.296, 78.750], ["M9", 352.296, 83.750],
  ["M9", 397.096, 73.750], ["M9", 397.096, 78.750], ["M9", 397.096, 83.750], ["M9", 391.496, 73.750],
  ["M9", 391.496, 78.750], ["M9", 391.496, 83.750], ["M9", 10.696, 108.750], ["M9", 10.696, 113.750],
  ["M9", 10.696, 118.750], ["M9", 5.096, 108.750], ["M9", 5.096, 113.750], ["M9", 5.096, 118.750],
  ["M9", 49.896, 108.750], ["M9", 49.896, 113.750], ["M9", 49.896, 118.750], ["M9", 44.296, 108.750],
  ["M9", 44.296, 113.750], ["M9", 44.296, 118.750], ["M9", 38.696, 108.750], ["M9", 38.696, 113.750],
  ["M9", 38.696, 118.750], ["M9", 83.496, 108.750], ["M9", 83.496, 113.750], ["M9", 83.496, 118.750],
  ["M9", 77.896, 108.750], ["M9", 77.896, 113.750], ["M9", 77.896, 118.750], ["M9", 72.296, 108.750],
  ["M9", 72.296, 113.750], ["M9", 72.296, 118.750], ["M9", 117.096, 108.750], ["M9", 117.096, 113.750],
  ["M9", 117.096, 118.750], ["M9", 111.496, 108.750], ["M9", 111.496, 113.750], ["M9", 111.496, 118.750],
  ["M9", 150.696, 108.750], ["M9", 150.696, 113.750], ["M9", 150.696, 118.750], ["M9", 145.096, 108.750],
  ["M9", 145.096, 113.750], ["M9", 145.096, 118.750], ["M9", 189.896, 108.750], ["M9", 189.896, 113.750],
  ["M9", 189.896, 118.750], ["M9", 184.296, 108.750], ["M9", 184.296, 113.750], ["M9", 184.296, 118.750],
  ["M9", 178.696, 108.750], ["M9", 178.696, 113.750], ["M9", 178.696, 118.750], ["M9", 223.496, 108.750],
  ["M9", 223.496, 113.750], ["M9", 223.496, 118.750], ["M9", 217.896, 108.750], ["M9", 217.896, 113.750],
  ["M9", 217.896, 118.750], ["M9", 212.296, 108.750], ["M9", 212.296, 113.750], ["M9", 212.296, 118.750],
  ["M9", 257.096, 108.750], ["M9", 257.096, 113.750], ["M9", 257.096, 118.750], ["M9", 251.496, 108.750],
  ["M9", 251.496, 113.750], ["M9", 251.496, 118.750], ["M9", 290.696, 108.750], ["M9", 290.696, 113.750],
  ["M9", 290.696, 118.750], ["M9", 285.096, 108.750], ["M9", 285.096, 113.750], ["M9", 285.096, 118.750],
  ["M9", 329.896, 108.750], ["M9", 329.896, 113.750], ["M9", 329.896, 118.750], ["M9", 324.296, 108.750],
  ["M9", 324.296, 113.750], ["M9", 324.296, 118.750], ["M9", 318.696, 108.750], ["M9", 318.696, 113.750],
  ["M9", 318.696, 118.750], ["M9", 363.496, 108.750], ["M9", 363.496, 113.750], ["M9", 363.496, 118.750],
  ["M9", 357.896, 108.750], ["M9", 357.896, 113.750], ["M9", 357.896, 118.750], ["M9", 352.296, 108.750],
  ["M9", 352.296, 113.750], ["M9", 352.296, 118.750], ["M9", 397.096, 108.750], ["M9", 397.096, 113.750],
  ["M9", 397.096, 118.750], ["M9", 391.496, 108.750], ["M9", 391.496, 113.750], ["M9", 391.496, 118.750],
  ["M9", 10.696, 143.750], ["M9", 10.696, 148.750], ["M9", 10.696, 153.750], ["M9", 5.096, 143.750],
  ["M9", 5.096, 148.750], ["M9", 5.096, 153.750], ["M9", 49.896, 143.750], ["M9", 49.896, 148.750],
  ["M9", 49.896, 153.750], ["M9", 44.296, 143.750], ["M9", 44.296, 148.750], ["M9", 44.296, 153.750],
  ["M9", 38.696, 143.750], ["M9", 38.696, 148.750], ["M9", 38.696, 153.750], ["M9", 83.496, 143.750],
  ["M9", 83.496, 148.750], ["M9", 83.496, 153.750], ["M9", 77.896, 143.750], ["M9", 77.896, 148.750],
  ["M9", 77.896, 153.750], ["M9", 72.296, 143.750], ["M9", 72.296, 148.750], ["M9", 72.296, 153.750],
  ["M9", 117.096, 143.750], ["M9", 117.096, 148.750], ["M9", 117.096, 153.750], ["M9", 111.496, 143.750],
  ["M9", 111.496, 148.750], ["M9", 111.496, 153.750], ["M9", 150.696, 143.750], ["M9", 150.696, 148.750],
  ["M9", 150.696, 153.750], ["M9", 145.096, 143.750], ["M9", 145.096, 148.750], ["M9", 145.096, 153.750],
  ["M9", 189.896, 143.750], ["M9", 189.896, 148.750], ["M9", 189.896, 153.750], ["M9", 184.296, 143.750],
  ["M9", 184.296, 148.750], ["M9", 184.296, 153.750], ["M9", 178.696, 143.750], ["M9", 178.696, 148.750],
  ["M9", 178.696, 153.750], ["M9", 223.496, 143.750], ["M9", 223.496, 148.750], ["M9", 223.496, 153.750],
  ["M9", 217.896, 143.750], ["M9", 217.896, 148.750], ["M9", 217.896, 153.750], ["M9", 212.296, 143.750],
  ["M9", 212.296, 148.750], ["M9", 212.296, 153.750], ["M9", 257.096, 143.750], ["M9", 257.096, 148.750],
  ["M9", 257.096, 153.750], ["M9", 251.496, 143.750], ["M9", 251.496, 148.750], ["M9", 251.496, 153.750],
  ["M9", 290.696, 143.750], ["M9", 290.696, 148.750], ["M9", 290.696, 153.750], ["M9", 285.096, 143.750],
  ["M9", 285.096, 148.750], ["M9", 285.096, 153.750], ["M9", 329.896, 143.750], ["M9", 329.896, 148.750],
  ["M9", 329.896, 153.750], ["M9", 324.296, 143.750], ["M9", 324.296, 148.750], ["M9", 324.296, 153.750],
  ["M9", 318.696, 143.750], ["M9", 318.696, 148.750], ["M9", 318.696, 153.750], ["M9", 363.496, 143.750],
  ["M9", 363.496, 148.750], ["M9", 363.496, 153.750], ["M9", 357.896, 143.750], ["M9", 357.896, 148.750],
  ["M9", 357.896, 153.750], ["M9", 352.296, 143.750], ["M9", 352.296, 148.750], ["M9", 352.296, 153.750],
  ["M9", 397.096, 143.750], ["M9", 397.096, 148.750], ["M9", 397.096, 153.750], ["M9", 391.496, 143.750],
  ["M9", 391.496, 148.750], ["M9", 391.496, 153.750], ["M9", 10.696, 178.750], ["M9", 10.696, 183.750],
  ["M9", 10.696, 188.750], ["M9", 5.096, 178.750], ["M9", 5.096, 183.750], ["M9", 5.096, 188.750],
  ["M9", 49.896, 178.750], ["M9", 49.896, 183.750], ["M9", 49.896, 188.750], ["M9", 44.296, 178.750],
  ["M9", 44.296, 183.750], ["M9", 44.296, 188.750], ["M9", 38.696, 178.750], ["M9", 38.696, 183.750],
  ["M9", 38.696, 188.750], ["M9", 83.496, 178.750], ["M9", 83.496, 183.750], ["M9", 83.496, 188.750],
  ["M9", 77.896, 178.750], ["M9", 77.896, 183.750], ["M9", 77.896, 188.750], ["M9", 72.296, 178.750],
  ["M9", 72.296, 183.750], ["M9", 72.296, 188.750], ["M9", 117.096, 178.750], ["M9", 117.096, 183.750],
  ["M9", 117.096, 188.750], ["M9", 111.496, 178.750], ["M9", 111.496, 183.750], ["M9", 111.496, 188.750],
  ["M9", 150.696, 178.750], ["M9", 150.696, 183.750], ["M9", 150.696, 188.750], ["M9", 145.096, 178.750],
  ["M9", 145.096, 183.750], ["M9", 145.096, 188.750], ["M9", 189.896, 178.750], ["M9", 189.896, 183.750],
  ["M9", 189.896, 188.750], ["M9", 184.296, 178.750], ["M9", 184.296, 183.750], ["M9", 184.296, 188.750],
  ["M9", 178.696, 178.750], ["M9", 178.696, 183.750], ["M9", 178.696, 188.750], ["M9", 223.496, 178.750],
  ["M9", 223.496, 183.750], ["M9", 223.496, 188.750], ["M9", 217.896, 178.750], ["M9", 217.896, 183.750],
  ["M9", 217.896, 188.750], ["M9", 212.296, 178.750], ["M9", 212.296, 183.750], ["M9", 212.296, 188.750],
  ["M9", 257.096, 178.750], ["M9", 257.096, 183.750], ["M9", 257.096, 188.750], ["M9", 251.496, 178.750],
  ["M9", 251.496, 183.750], ["M9", 251.496, 188.750], ["M9", 290.696, 178.750], ["M9", 290.696, 183.750],
  ["M9", 290.696, 188.750], ["M9", 285.096, 178.750], ["M9", 285.096, 183.750], ["M9", 285.096, 188.750],
  ["M9", 329.896, 178.750], ["M9", 329.896, 183.750], ["M9", 329.896, 188.750], ["M9", 324.296, 178.750],
  ["M9", 324.296, 183.750], ["M9", 324.296, 188.750], ["M9", 318.696, 178.750], ["M9", 318.696, 183.750],
  ["M9", 318.696, 188.750], ["M9", 363.496, 178.750], ["M9", 363.496, 183.750], ["M9", 363.496, 188.750],
  ["M9", 357.896, 178.750], ["M9", 357.896, 183.750], ["M9", 357.896, 188.750], ["M9", 352.296, 178.750],
  ["M9", 352.296, 183.750], ["M9", 352.296, 188.750], ["M9", 397.096, 178.750], ["M9", 397.096, 183.750],
  ["M9", 397.096, 188.750], ["M9", 391.496, 178.750], ["M9", 391.496, 183.750], ["M9", 391.496, 188.750],
]
sources.VSS = [
  ["M9", 30.296, 21.250], ["M9", 30.296, 26.250], ["M9", 30.296, 31.250], ["M9", 24.696, 21.250],
  ["M9", 24.696, 26.250], ["M9", 24.696, 31.250], ["M9", 63.896, 21.250], ["M9", 63.896, 26.250],
  ["M9", 63.896, 31.250], ["M9", 58.296, 21.250], ["M9", 58.296, 26.250], ["M9", 58.296, 31.250],
  ["M9", 97.496, 21.250], ["M9", 97.496, 26.250], ["M9", 97.496, 31.250], ["M9", 91.896, 21.250],
  ["M9", 91.896, 26.250], ["M9", 91.896, 31.250], ["M9", 136.696, 21.250], ["M9", 136.696, 26.250],
  ["M9", 136.696, 31.250], ["M9", 131.096, 21.250], ["M9", 131.096, 26.250], ["M9", 131.096, 31.250],
  ["M9", 125.496, 21.250], ["M9", 125.496, 26.250], ["M9", 125.496, 31.250], ["M9", 170.296, 21.250],
  ["M9", 170.296, 26.250], ["M9", 170.296, 31.250], ["M9", 164.696, 21.250], ["M9", 164.696, 26.250],
  ["M9", 164.696, 31.250], ["M9", 203.896, 21.250], ["M9", 203.896, 26.250], ["M9", 203.896, 31.250],
  ["M9", 198.296, 21.250], ["M9", 198.296, 26.250], ["M9", 198.296, 31.250], ["M9", 237.496, 21.250],
  ["M9", 237.496, 26.250], ["M9", 237.496, 31.250], ["M9", 231.896, 21.250], ["M9", 231.896, 26.250],
  ["M9", 231.896, 31.250], ["M9", 276.696, 21.250], ["M9", 276.696, 26.250], ["M9", 276.696, 31.250],
  ["M9", 271.096, 21.250], ["M9", 271.096, 26.250], ["M9", 271.096, 31.250], ["M9", 265.496, 21.250],
  ["M9", 265.496, 26.250], ["M9", 265.496, 31.250], ["M9", 310.296, 21.250], ["M9", 310.296, 26.250],
  ["M9", 310.296, 31.250], ["M9", 304.696, 21.250], ["M9", 304.696, 26.250], ["M9", 304.696, 31.250],
  ["M9", 343.896, 21.250], ["M9", 343.896, 26.250], ["M9", 343.896, 31.250], ["M9", 338.296, 21.250],
  ["M9", 338.296, 26.250], ["M9", 338.296, 31.250], ["M9", 377.496, 21.250], ["M9", 377.496, 26.250],
  ["M9", 377.496, 31.250], ["M9", 371.896, 21.250], ["M9", 371.896, 26.250], ["M9", 371.896, 31.250],
  ["M9", 416.696, 21.250], ["M9", 416.696, 26.250], ["M9", 416.696, 31.250], ["M9", 411.096, 21.250],
  ["M9", 411.096, 26.250], ["M9", 411.096, 31.250], ["M9", 405.496, 21.250], ["M9", 405.496, 26.250],
  ["M9", 405.496, 31.250], ["M9", 30.296, 56.250], ["M9", 30.296, 61.250], ["M9", 30.296, 66.250],
  ["M9", 24.696, 56.250], ["M9", 24.696, 61.250], ["M9", 24.696, 66.250], ["M9", 63.896, 56.250],
  ["M9", 63.896, 61.250], ["M9", 63.896, 66.250], ["M9", 58.296, 56.250], ["M9", 58.296, 61.250],
  ["M9", 58.296, 66.250], ["M9", 97.496, 56.250], ["M9", 97.496, 61.250], ["M9", 97.496, 66.250],
  ["M9", 91.896, 56.250], ["M9", 91.896, 61.250], ["M9", 91.896, 66.250], ["M9", 136.696, 56.250],
  ["M9", 136.696, 61.250], ["M9", 136.696, 66.250], ["M9", 131.096, 56.250], ["M9", 131.096, 61.250],
  ["M9", 131.096, 66.250], ["M9", 125.496, 56.250], ["M9", 125.496, 61.250], ["M9", 125.496, 66.250],
  ["M9", 170.296, 56.250], ["M9", 170.296, 61.250], ["M9", 170.296, 66.250], ["M9", 164.696, 56.250],
  ["M9", 164.696, 61.250], ["M9", 164.696, 66.250], ["M9", 203.896, 56.250], ["M9", 203.896, 61.250],
  ["M9", 203.896, 66.250], ["M9", 198.296, 56.250], ["M9", 198.296, 61.250], ["M9", 198.296, 66.250],
  ["M9", 237.496, 56.250], ["M9", 237.496, 61.250], ["M9", 237.496, 66.250], ["M9", 231.896, 56.250],
  ["M9", 231.896, 61.250], ["M9", 231.896, 66.250], ["M9", 276.696, 56.250], ["M9", 276.696, 61.250],
  ["M9", 276.696, 66.250], ["M9", 271.096, 56.250], ["M9", 271.096, 61.250], ["M9", 271.096, 66.250],
  ["M9", 265.496, 56.250], ["M9", 265.496, 61.250], ["M9", 265.496, 66.250], ["M9", 310.296, 56.250],
  ["M9", 310.296, 61.250], ["M9", 310.296, 66.250], ["M9", 304.696, 56.250], ["M9", 304.696, 61.250],
  ["M9", 304.696, 66.250], ["M9", 343.896, 56.250], ["M9", 343.896, 61.250], ["M9", 343.896, 66.250],
  ["M9", 338.296, 56.250], ["M9", 338.296, 61.250], ["M9", 338.296, 66.250], ["M9", 377.496, 56.250],
  ["M9", 377.496, 61.250], ["M9", 377.496, 66.250], ["M9", 371.896, 56.250], ["M9", 371.896, 61.250],
  ["M9", 371.896, 66.250], ["M9", 416.696, 56.250], ["M9", 416.696, 61.250], ["M9", 416.696, 66.250],
  ["M9", 411.096, 56.250], ["M9", 411.096, 61.250], ["M9", 411.096, 66.250], ["M9", 405.496, 56.250],
  ["M9", 405.496, 61.250], ["M9", 405.496, 66.250], ["M9", 30.296, 91.250], ["M9", 30.296, 96.250],
  ["M9", 30.296, 101.250], ["M9", 24.696, 91.250], ["M9", 24.696, 96.250], ["M9", 24.696, 101.250],
  ["M9", 63.896, 91.250], ["M9", 63.896, 96.250], ["M9", 63.896, 101.250], ["M9", 58.296, 91.250],
  ["M9", 58.296, 96.250], ["M9", 58.296, 101.250], ["M9", 97.496, 91.250], ["M9", 97.496, 96.250],
  ["M9", 97.496, 101.250], ["M9", 91.896, 91.250], ["M9", 91.896, 96.250], ["M9", 91.896, 101.250],
  ["M9", 136.696, 91.250], ["M9", 136.696, 96.250], ["M9", 136.696, 101.250], ["M9", 131.096, 91.250],
  ["M9", 131.096, 96.250], ["M9", 131.096, 101.250], ["M9", 125.496, 91.250], ["M9", 125.496, 96.250],
  ["M9", 125.496, 101.250], ["M9", 170.296, 91.250], ["M9", 170.296, 96.250], ["M9", 170.296, 101.250],
  ["M9", 164.696, 91.250], ["M9", 164.696, 96.250], ["M9", 164.696, 101.250], ["M9", 203.896, 91.250],
  ["M9", 203.896, 96.250], ["M9", 203.896, 101.250], ["M9", 198.296, 91.250], ["M9", 198.296, 96.250],
  ["M9", 198.296, 101.250], ["M9", 237.496, 91.250], ["M9", 237.496, 96.250], ["M9", 237.496, 101.250],
  ["M9", 231.896, 91.250], ["M9", 231.896, 96.250], ["M9", 231.896, 101.250], ["M9", 276.696, 91.250],
  ["M9", 276.696, 96.250], ["M9", 276.696, 101.250], ["M9", 271.096, 91.250], ["M9", 271.096, 96.250],
  ["M9", 271.096, 101.250], ["M9", 265.496, 91.250], ["M9", 265.496, 96.250], ["M9", 265.496, 101.250],
  ["M9", 310.296, 91.250], ["M9", 310.296, 96.250], ["M9", 310.296, 101.250], ["M9", 304.696, 91.250],
  ["M9", 304.696, 96.250], ["M9", 304.696, 101.250], ["M9", 343.896, 91.250], ["M9", 343.896, 96.250],
  ["M9", 343.896, 101.250], ["M9", 338.296, 91.250], ["M9", 338.296, 96.250], ["M9", 338.296, 101.250],
  ["M9", 377.496, 91.250], ["M9", 377.496, 96.250], ["M9", 377.496, 101.250], ["M9", 371.896, 91.250],
  ["M9", 371.896, 96.250], ["M9", 371.896, 101.250], ["M9", 416.696, 91.250], ["M9", 416.696, 96.250],
  ["M9", 416.696, 101.250], ["M9", 411.096, 91.250], ["M9", 411.096, 96.250], ["M9", 411.096, 101.250],
  ["M9", 405.496, 91.250], ["M9", 405.496, 96.250], ["M9", 405.496, 101.250], ["M9", 30.296, 126.250],
  ["M9", 30.296, 131.250], ["M9", 30.296, 136.250], ["M9", 24.696, 126.250], ["M9", 24.696, 131.250],
  ["M9", 24.696, 136.250], ["M9", 63.896, 126.250], ["M9", 63.896, 131.250], ["M9", 63.896, 136.250],
  ["M9", 58.296, 126.250], ["M9", 58.296, 131.250], ["M9", 58.296, 136.250], ["M9", 97.496, 126.250],
  ["M9", 97.496, 131.250], ["M9", 97.496, 136.250], ["M9", 91.896, 126.250], ["M9", 91.896, 131.250],
  ["M9", 91.896, 136.250], ["M9", 136.696, 126.250], ["M9", 136.696, 131.250], ["M9", 136.696, 136.250],
  ["M9", 131.096, 126.250], ["M9", 131.096, 131.250], ["M9", 131.096, 136.250], ["M9", 125.496, 126.250],
  ["M9", 125.496, 131.250], ["M9", 125.496, 136.250], ["M9", 170.296, 126.250], ["M9", 170.296, 131.250],
  ["M9", 170.296, 136.250], ["M9", 164.696, 126.250], ["M9", 164.696, 131.250], ["M9", 164.696, 136.250],
  ["M9", 203.896, 126.250], ["M9", 203.896, 131.250], ["M9", 203.896, 136.250], ["M9", 198.296, 126.250],
  ["M9", 198.296, 131.250], ["M9", 198.296, 136.250], ["M9", 237.496, 126.250], ["M9", 237.496, 131.250],
  ["M9", 237.496, 136.250], ["M9", 231.896, 126.250], ["M9", 231.896, 131.250], ["M9", 231.896, 136.250],
  ["M9", 276.696, 126.250], ["M9", 276.696, 131.250], ["M9", 276.696, 136.250], ["M9", 271.096, 126.250],
  ["M9", 271.096, 131.250], ["M9", 271.096, 136.250], ["M9", 265.496, 126.250], ["M9", 265.496, 131.250],
  ["M9", 265.496, 136.250], ["M9", 310.296, 126.250], ["M9", 310.296, 131.250], ["M9", 310.296, 136.250],
  ["M9", 304.696, 126.250], ["M9", 304.696, 131.250], ["M9", 304.696, 136.250], ["M9", 343.896, 126.250],
  ["M9", 343.896, 131.250], ["M9", 343.896, 136.250], ["M9", 338.296, 126.250], ["M9", 338.296, 131.250],
  ["M9", 338.296, 136.250], ["M9", 377.496, 126.250], ["M9", 377.496, 131.250], ["M9", 377.496, 136.250],
  ["M9", 371.896, 126.250], ["M9", 371.896, 131.250], ["M9", 371.896, 136.250], ["M9", 416.696, 126.250],
  ["M9", 416.696, 131.250], ["M9", 416.696, 136.250], ["M9", 411.096, 126.250], ["M9", 411.096, 131.250],
  ["M9", 411.096, 136.250], ["M9", 405.496, 126.250], ["M9", 405.496, 131.250], ["M9", 405.496, 136.250],
  ["M9", 30.296, 161.250], ["M9", 30.296, 166.250], ["M9", 30.296, 171.250], ["M9", 24.696, 161.250],
  ["M9", 24.696, 166.250], ["M9", 24.696, 171.250], ["M9", 63.896, 161.250], ["M9", 63.896, 166.250],
  ["M9", 63.896, 171.250], ["M9", 58.296, 161.250], ["M9", 58.296, 166.250], ["M9", 58.296, 171.250],
  ["M9", 97.496, 161.250], ["M9", 97.496, 166.250], ["M9", 97.496, 171.250], ["M9", 91.896, 161.250],
  ["M9", 91.896, 166.250], ["M9", 91.896, 171.250], ["M9", 136.696, 161.250], ["M9", 136.696, 166.250],
  ["M9", 136.696, 171.250], ["M9", 131.096, 161.250], ["M9", 131.096, 166.250], ["M9", 131.096, 171.250],
  ["M9", 125.496, 161.250], ["M9", 125.496, 166.250], ["M9", 125.496, 171.250], ["M9", 170.296, 161.250],
  ["M9", 170.296, 166.250], ["M9", 170.296, 171.250], ["M9", 164.696, 161.250], ["M9", 164.696, 166.250],
  ["M9", 164.696, 171.250], ["M9", 203.896, 161.250], ["M9", 203.896, 166.250], ["M9", 203.896, 171.250],
  ["M9", 198.296, 161.250], ["M9", 198.296, 166.250], ["M9", 198.296, 171.250], ["M9", 237.496, 161.250],
  ["M9", 237.496, 166.250], ["M9", 237.496, 171.250], ["M9", 231.896, 161.250], ["M9", 231.896, 166.250],
  ["M9", 231.896, 171.250], ["M9", 276.696, 161.250], ["M9", 276.696, 166.250], ["M9", 276.696, 171.250],
  ["M9", 271.096, 161.250], ["M9", 271.096, 166.250], ["M9", 271.096, 171.250], ["M9", 265.496, 161.250],
  ["M9", 265.496, 166.250], ["M9", 265.496, 171.250], ["M9", 310.296, 161.250], ["M9", 310.296, 166.250],
  ["M9", 310.296, 171.250], ["M9", 304.696, 161.250], ["M9", 304.696, 166.250], ["M9", 304.696, 171.250],
  ["M9", 343.896, 161.250], ["M9", 343.896, 166.250], ["M9", 343.896, 171.250], ["M9", 338.296, 161.250],
  ["M9", 338.296, 166.250], ["M9", 338.296, 171.250], ["M9", 377.496, 161.250], ["M9", 377.496, 166.250],
  ["M9", 377.496, 171.250], ["M9", 371.896, 161.250], ["M9", 371.896, 166.250], ["M9", 371.896, 171.250],
  ["M9", 416.696, 161.250], ["M9", 416.696, 166.250], ["M9", 416.696, 171.250], ["M9", 411.096, 161.250],
  ["M9", 411.096, 166.250], ["M9", 411.096, 171.250], ["M9", 405.496, 161.250], ["M9", 405.496, 166.250],
  ["M9", 405.496, 171.250], ["M9", 30.296, 196.250], ["M9", 30.296, 201.250], ["M9", 30.296, 206.250],
  ["M9", 24.696, 196.250], ["M9", 24.696, 201.250], ["M9", 24.696, 206.250], ["M9", 63.896, 196.250],
  ["M9", 63.896, 201.250], ["M9", 63.896, 206.250], ["M9", 58.296, 196.250], ["M9", 58.296, 201.250],
  ["M9", 58.296, 206.250], ["M9", 97.496, 196.250], ["M9", 97.496, 201.250], ["M9", 97.496, 206.250],
  ["M9", 91.896, 196.250], ["M9", 91.896, 201.250], ["M9", 91.896, 206.250], ["M9", 136.696, 196.250],
  ["M9", 136.696, 201.250], ["M9", 136.696, 206.250], ["M9", 131.096, 196.250], ["M9", 131.096, 201.250],
  ["M9", 131.096, 206.250], ["M9", 125.496, 196.250], ["M9", 125.496, 201.250], ["M9", 125.496, 206.250],
  ["M9", 170.296, 196.250], ["M9", 170.296, 201.250], ["M9", 170.296, 206.250], ["M9", 164.696, 196.250],
  ["M9", 164.696, 201.250], ["M9", 164.696, 206.250], ["M9", 203.896, 196.250], ["M9", 203.896, 201.250],
  ["M9", 203.896, 206.250], ["M9", 198.296, 196.250], ["M9", 198.296, 201.250], ["M9", 198.296, 206.250],
  ["M9", 237.496, 196.250], ["M9", 237.496, 201.250], ["M9", 237.496, 206.250], ["M9", 231.896, 196.250],
  ["M9", 231.896, 201.250], ["M9", 231.896, 206.250], ["M9", 276.696, 196.250], ["M9", 276.696, 201.250],
  ["M9", 276.696, 206.250], ["M9", 271.096, 196.250], ["M9", 271.096, 201.250], ["M9", 271.096, 206.250],
  ["M9", 265.496, 196.250], ["M9", 265.496, 201.250], ["M9", 265.496, 206.250], ["M9", 310.296, 196.250],
  ["M9", 310.296, 201.250], ["M9", 310.296, 206.250], ["M9", 304.696, 196.250], ["M9", 304.696, 201.250],
  ["M9", 304.696, 206.250], ["M9", 343.896, 196.250], ["M9", 343.896, 201.250], ["M9", 343.896, 206.250],
  ["M9", 338.296, 196.250], ["M9", 338.296, 201.250], ["M9", 338.296, 206.250], ["M9", 377.496, 196.250],
  ["M9", 377.496, 201.250], ["M9", 377.496, 206.250], ["M9", 371.896, 196.250], ["M9", 371.896, 201.250],
  ["M9", 371.896, 206.250], ["M9", 416.696, 196.250], ["M9", 416.696, 201.250], ["M9", 416.696, 206.250],
  ["M9", 411.096, 196.250], ["M9", 411.096, 201.250], ["M9", 411.096, 206.250], ["M9", 405.496, 196.250],
  ["M9", 405.496, 201.250], ["M9", 405.496, 206.250],
]
