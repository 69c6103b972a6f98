# ============================================================================
# setup.tcl : libraries, corner and parasitics for the top stages
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set build     $::env(BUILD_DIR)
set reports   $build/reports
set abstract  $build/abstract
file mkdir $reports

set_thread_count 4

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global platform abstract
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $abstract/lad_port.lef
}

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

proc read_timing_views {{with_partition 1}} {
  global platform abstract
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
  if {$with_partition} {
    read_liberty $abstract/lad_port.lib
  }
}

# ----------------------------------------------------------------------------
# Design database
# ----------------------------------------------------------------------------

proc load_stage {name} {
  global build
  read_timing_views
  read_db $build/$name.odb
  read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# ----------------------------------------------------------------------------
# Parasitics and cell choice
# ----------------------------------------------------------------------------

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform leaves the power layers without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
