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

# Give each mode a scene at each corner
# A scene made after the parasitics were read or estimated has none until they are read or estimated again.
proc add_scenes {modes} {
  global corner_libraries
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  foreach mode $modes {
    set_mode $mode
    foreach corner [dict keys $corner_libraries] {
      if {"${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
      }
    }
  }
  set_scene [get_name [lindex [get_scenes] 0]]
}

# Read the modes' constraints, shift's first
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they are
# read, from the arrivals in every scene then loaded. So all scenes and their parasitics come first, and shift is
# read before func and capture, since in shift clk reaches only the phase counter. Read before its scenes existed,
# shift counted its scan budgets from the clock edge; read after func, it counted those of scan_phase from a
# register that clk does not reach in shift.
proc read_modes {modes} {
  foreach mode [concat [lsearch -all -inline $modes shift] [lsearch -all -inline -not $modes shift]] {
    read_sdc -mode $mode constraints/$mode.sdc
  }
}
