# Timing libraries and scenes, slow and fast corners

# Read the corners in three thresholds, both unless CORNERS names one
# Cells of the two corners share their names. Each scene picks its own files, so the SRAM's single typical
# view serves both corners.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_libraries {}
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $corners} {
    continue
  }
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach file $files {
    read_liberty $file
  }
  lappend files $lib_dir/fakeregfile_32x46.lib
  dict set corner_libraries $corner $files
}
read_liberty $lib_dir/fakeregfile_32x46.lib

# Read a mode's constraints and give it a scene at each corner
proc add_mode {mode} {
  global corner_libraries
  read_sdc -mode $mode constraints/$mode.sdc
  foreach corner [dict keys $corner_libraries] {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
  }
}
