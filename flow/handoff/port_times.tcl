# Port groups and times

# Port groups of each level, as the mode SDCs group them
set node_groups {
  die_in {d*_in_hdr* d*_in_data* d*_out_credit}
  die_out {d*_out_hdr* d*_out_data* d*_in_credit}
  up_in {up_in_hdr* up_in_data* up_out_credit}
  up_out {up_out_hdr* up_out_data* up_in_credit}
  reset {rst_n}
  scan_in {scan_en scan_in*}
  scan_out {scan_out*}
}
set slice_groups {
  flit_in {xin_valid xin_init xin_slot* xin_window_log2* xin_gen* xin_die* xin_mask* xin_oct* xin_coll* xin_chunk* xin_data*}
  xin_credit {xin_credit}
  flit_out {red_valid red_oct* red_coll* red_chunk* red_data*}
  red_credit {red_credit}
  status {ack_valid ack_complete err_dup err_gen busy}
  reset {rst_n}
  scan_in {scan_en scan_in*}
  scan_out {scan_out*}
}

# Sort names into groups
# Every name must fall in exactly one group, so that a new port can't drop out unseen.
proc group_of {name groups} {
  set found {}
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "$name falls in [llength $found] port groups ($found)"
  }
  lindex $found 0
}

# Read early and late times at a pin
# Returns the tightest {early late} pair over both data edges, or an empty list where no clocked time
# reaches the pin. For arrivals that is the earliest early and the latest late time, for required times the
# latest early (hold) and the earliest late (setup) one.
# The report goes in as a whole list, because sta's capture runs it outside this procedure.
proc pin_times {command pin args} {
  with_output_to_variable text [list $command {*}$args -digits 3 $pin]
  set early {}
  set late {}
  foreach {match low high} [regexp -all -inline {\(core_clk [\^v]\) [rf] (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text] {
    lappend early $low
    lappend late $high
  }
  if {![llength $early]} {
    return {}
  }
  if {$command eq "report_required"} {
    return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Write the node's port times
# Inputs get the required time at the pin, outputs the arrival, so that both levels can be compared
# whatever the outside delays: late at slow for setup, early at fast for hold. Each column names the side
# that it takes and the report options of its corner.
proc write_port_times {file groups columns} {
  set table [open $file w]
  puts $table "# port\tdirection\tgroup\t[join [dict keys $columns] \t]"
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port eq "clk"} continue
    set direction [get_property [get_ports $port] direction]
    set command [expr {$direction eq "input" ? "report_required" : "report_arrival"}]
    set row [list $port $direction [group_of $port $groups]]
    dict for {column options} $columns {
      lassign $options side report_options
      set times [pin_times $command [get_ports $port] {*}$report_options]
      lappend row [expr {[llength $times] ? [lindex $times [expr {$side eq "late"}]] : "-"}]
    }
    puts $table [join $row \t]
  }
  close $table
}
