`verilator_config
// The shared package serves every level; the top reads only part of it.
lint_off -rule UNUSEDPARAM -file "*rcn_pkg.sv"
// The top's own scan chains are stitched in the layout flow, after synthesis.
lint_off -rule UNUSEDSIGNAL -file "*rcn_node.sv" -match "*scan_in*"
// The upstream ingress carries RESULT flits only, so its configuration outputs stay open.
lint_off -rule PINCONNECTEMPTY -file "*rcn_node.sv" -match "*head_*"
// Half B holds the multicast mask in bits 3:0; the other bits read back as written.
lint_off -rule UNUSEDSIGNAL -file "*rcn_multicast.sv" -match "*table_data*"
