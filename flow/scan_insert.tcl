# Scan flop swap

source flow/platform.tcl
source flow/checks.tcl
source flow/$::env(DESIGN)/settings.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "port $scan_enable has no net"
}

# Swap every flop for its scan twin
# SDFH keeps D, CLK and QN, so the swap leaves the function alone. Each flop is made anew under its own
# name, since the two masters differ in pin count. SE goes to the scan enable now, SI waits for the stitch
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped for SDFH"

# Stop on flops left without scan
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}

# Reconnect the supplies
global_connect

# Check and write
check_supplies
write_db $results/4_scan.odb
write_def $results/4_scan.def
