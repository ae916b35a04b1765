set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
proc liberty_files {corner} {
  set lib $::platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$::level eq "dtu_slice"} {
    lappend files $lib/fakeregfile_128x64.lib
  } else {
    lappend files $lib/fakeram_256x64.lib $lib/fakeram7_256x256.lib $::env(SLICE_DIR)/dtu_slice_${corner}.lib
  }
  return $files
}

proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$::level eq "dtu_slice"} {
    read_lef $::platform/lef/fakeregfile_128x64.lef
  } else {
    read_lef $::platform/lef/fakeram_256x64.lef
    read_lef $::platform/lef/fakeram7_256x256.lef
    read_lef $::env(SLICE_DIR)/dtu_slice.lef
  }
}

proc read_liberties {} {
  source $::platform/liberty_suppressions.tcl
  set corners $::env(FLOW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Reads the libraries, a stage's database and the func constraints.
proc open_stage {name} {
  read_db $::build/$name.odb
  read_liberties
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
