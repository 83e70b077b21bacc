# Parasitics and constraints on the hand-off netlist

set platform $::env(PLATFORM_DIR)
source flow/corners.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_verilog $::env(VIEWS_NETLIST)
link_design fps

# Load the parasitics and list the driven nets with loads that they leave out
# A net with no load, such as an unused carry output, has no wire and needs no parasitics.
puts "views: reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)
puts "views: parasitics read"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr missing
    puts "views: no parasitics for $name, which drives $loads pins"
  }
}
puts "views: [llength [get_nets *]] nets, $missing driven nets without parasitics, $unloaded drivers without loads"

# Read each mode's constraints on their own
foreach mode $::env(VIEWS_MODES) {
  puts "views: reading mode $mode from $::env(VIEWS_SDC_DIR)/fps_$mode.sdc"
  read_sdc -mode $mode $::env(VIEWS_SDC_DIR)/fps_$mode.sdc
  puts "views: mode $mode read"
}
puts "views: done"
