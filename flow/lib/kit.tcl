# ------------------------------------------------------------------------------
# kit.tcl - ASAP7 library files and their reading
# ------------------------------------------------------------------------------

namespace eval kit {
  variable platform $::env(FLOW_HOME)/platforms/asap7
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  }
  variable lib_dir   $platform/lib/NLDM
  variable lef_dir   $platform/lef
  variable site      asap7sc7p5t
}

# --- Names --------------------------------------------------------------------

# Cell name suffix of a threshold flavour: LVT gives _L.
proc kit::tag {flavour} {
  return [dict get {LVT L RVT R SLVT SL} $flavour]
}

proc kit::cell {base flavour} {
  return ${base}_ASAP7_75t_[tag $flavour]
}

# --- Files --------------------------------------------------------------------

# Corner is SS, TT or FF; the sequential library comes first in each flavour.
proc kit::liberty_files {corner flavours} {
  variable lib_dir
  set files {}
  foreach flavour $flavours {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  }
  return $files
}

# The memories have a typical view only, used at every corner.
proc kit::macro_liberty_files {masters} {
  variable lib_dir
  set files {}
  foreach master $masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc kit::lef_files {flavours masters} {
  variable lef_dir
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    lappend files $lef_dir/asap7sc7p5t_28_[tag $flavour]_1x_220121a.lef
  }
  foreach master $masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

proc kit::gds_files {flavours} {
  variable platform
  set files {}
  foreach flavour $flavours {
    lappend files $platform/gds/asap7sc7p5t_28_[tag $flavour]_220121a.gds
  }
  return $files
}

proc kit::klayout_tech {} {
  variable platform
  return $platform/KLayout/asap7.lyt
}

proc kit::rc_file {} {
  variable platform
  return $platform/setRC.tcl
}

proc kit::rcx_file {} {
  variable platform
  return $platform/rcx_patterns.rules
}

proc kit::tracks_file {} {
  variable platform
  return $platform/openRoad/make_tracks.tcl
}

# --- Reading ------------------------------------------------------------------

proc kit::read {corner flavours masters} {
  foreach file [lef_files $flavours $masters] {
    read_lef $file
  }
  foreach file [concat [liberty_files $corner $flavours] [macro_liberty_files $masters]] {
    read_liberty $file
  }
}
