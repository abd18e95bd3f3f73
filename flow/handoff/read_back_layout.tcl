# Hand-off layout views read back

set out $::env(HANDOFF_DIR)
set lef_dir $::env(PLATFORM_DIR)/lef
set failures {}

# Read the kit, the memories and both abstracts
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_128x64 fakeram_256x64} {
  read_lef $lef_dir/$memory.lef
}
read_lef $out/rcn_slice/rcn_slice.lef
read_lef $out/rcn_node/rcn_node.lef

# Describe an abstract
# Signal pins are counted by the edge that they touch and by layer, supply pins by layer. A signal pin off
# the edges, a supply without shapes on its layer or an abstract without obstructions is a failure.
proc describe_abstract {name supply_layer} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lappend ::failures "no macro $name"
    return
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "read back: %s is %.3f x %.3f um" $name [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  set sides {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
      lappend ::failures "$name/$pin has no shape"
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        dict incr supplies "$pin [[$box getTechLayer] getName]"
      }
      continue
    }
    set box [lindex $boxes 0]
    if {[$box yMin] == 0} {
      set side south
    } elseif {[$box yMax] == $height} {
      set side north
    } elseif {[$box xMin] == 0} {
      set side west
    } elseif {[$box xMax] == $width} {
      set side east
    } else {
      lappend ::failures "$name/$pin lies off the edges"
      continue
    }
    dict incr sides "$side [[$box getTechLayer] getName]"
  }
  dict for {key count} $sides {
    puts [format "  signal pins %-10s %5d" $key $count]
  }
  dict for {key count} $supplies {
    puts [format "  supply shapes %-10s %5d" $key $count]
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supplies "$supply $supply_layer"]} {
      lappend ::failures "$name has no $supply pin on $supply_layer"
    }
  }
  set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  puts "  obstructions on [join $layers {, }]"
  if {![llength $layers]} {
    lappend ::failures "$name has no obstructions"
  }
}
describe_abstract rcn_slice M6
describe_abstract rcn_node M9

# Read the node's layout against the slice abstract
# The node's DEF must find every slice pin that it wires in the hand-off LEF, and its ports must be the
# node abstract's pins.
read_def $::env(NODE_DEF)
set block [ord::get_db_block]
set node [[ord::get_db] findMaster rcn_node]
set die [$block getDieArea]
if {[$die dx] != [$node getWidth] || [$die dy] != [$node getHeight]} {
  lappend failures "the node's die and its abstract differ in size"
}
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$node getMTerms] { $mterm getName }]]
if {$ports ne $pins} {
  lappend failures "the node's ports and its abstract's pins differ"
}
set slices 0
set open 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rcn_slice"} continue
  incr slices
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "read back: the node's DEF has [llength $ports] ports and $slices slices, $open slice pins unwired"
if {$slices != 4 || $open} {
  lappend failures "the node's DEF has $slices slices and $open unwired slice pins"
}

# Verdict
if {[llength $failures]} {
  puts "read back layout: FAIL ([join $failures {; }])"
  exit 1
}
puts "read back layout: PASS"
