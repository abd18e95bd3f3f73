`verilator_config
// The shared package serves every level; the slice reads only part of it.
lint_off -rule UNUSEDPARAM -file "*rcn_pkg.sv"
// Scan chains are stitched in the layout flow, after synthesis.
lint_off -rule UNUSEDSIGNAL -file "*rcn_slice.sv" -match "*scan_in*"
