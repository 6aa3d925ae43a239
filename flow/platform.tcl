set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set_thread_count $::env(THREADS)

# layers, sites and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag [lsort -unique [concat [string map {VT ""} $::env(VT_LIST)] R]] {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}

# Liberty by corner
# The RVT buffers only serve as the port driver that the constraints name. The SRAMs have one
# typical view, which serves both corners.
source $platform/liberty_suppressions.tcl
# a timing session of its own loads only the corner named in CORNER
set corners {ss ff}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_2*.lib]
  }
  read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_2*.lib.gz]
  suppress_message STA 1140
  foreach name $macro_names {
    read_liberty -corner $corner $library_dir/$name.lib
  }
  unsuppress_message STA 1140
}

# cells that repair may not use, and wire parasitics, once a design is loaded
proc prepare_design {} {
  foreach pattern $::env(DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  source $::platform/setRC.tcl
}

proc load_checkpoint {stage} {
  read_db $::env(BUILD_DIR)/$stage.odb
  prepare_design
}
