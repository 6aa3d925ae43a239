set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set_thread_count $::env(THREADS)

# layers, sites and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $platform/lef/$name.lef
}

# Liberty by corner
# The SRAMs have one typical view, which serves every corner. The kit ships the RVT FF library of
# simple cells twice, with equal contents, so only the first is read.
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
      read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_2*.lib]
  }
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
