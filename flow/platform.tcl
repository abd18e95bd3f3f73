# ASAP7 views

set platform_dir $::env(PLATFORM_DIR)

# Read the technology and cells
proc read_physical_views {macros} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
}

# Read the slow corner
# The macros' Liberty comes last, since the first library read sets the units.
proc read_timing_views {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use [concat $::env(DONT_USE) {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}]
}

# Set wire parasitics
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# Name the scan twin of a flop
# DFFHQNx1 to x3 have SDFHx1 to x3 of the same threshold and polarity; other cells have none.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

# Read the slow and fast corners
# The register files have one typical view, which both corners take.
proc read_corner_views {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  set_dont_use [concat $::env(DONT_USE) {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}]
}

# Extract the routed wires
# The extraction runs in OpenROAD on the written DEF, as sign-off's does, with the vias' resistance. The
# router's own extraction read a long clock net of the top 14 ps faster at FF than sign-off did, and its
# hold margin with it. The kit has one set of extraction rules, so both corners read the same SPEF.
proc extract_routed_parasitics {spef_file} {
  set def_file [file rootname $spef_file]_extract.def
  write_def $def_file
  exec env EXTRACT_DEF=$def_file EXTRACT_SPEF=$spef_file EXTRACT_LEFS=$::env(EXTRACT_LEFS) \
    openroad -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
  file delete $def_file
  read_spef $spef_file
}
